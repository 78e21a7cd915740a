// 128 x 64 register file, one read and one write port

module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Both enables are held off in scan shift, where address and control come from shifting flops.
  logic macro_read_enable;
  logic macro_write_enable;

  assign macro_read_enable = read_enable & ~scan_enable;
  assign macro_write_enable = write_enable & ~scan_enable;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
