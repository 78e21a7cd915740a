// 256 x 128 single-port SRAM

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The enable is held off in scan shift, where address and control come from shifting flops.
  logic macro_enable;

  assign macro_enable = enable & ~scan_enable;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
