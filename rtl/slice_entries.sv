// Entry banks; entry p is in bank p[1:0] at address p[9:2]

module slice_entries
  import tiler_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_enable,
  input  logic                         write,
  input  logic [LIST_POINTER_BITS-1:0] write_entry,
  input  logic [31:0]                  write_data,
  input  logic                         read,
  input  logic [LIST_POINTER_BITS-1:0] read_entry,
  output logic [3:0][31:0]             read_data,
  output logic [3:0]                   read_bank
);

  logic [LIST_POINTER_BITS-1:0] entry;

  // Binning only writes and readout only reads, so one address serves both.
  assign entry = write ? write_entry : read_entry;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic enable;

    assign enable = (write | read) & (entry[1:0] == 2'(k));

    sram_256x32 u_sram (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (enable),
      .write       (write),
      .address     (entry[LIST_POINTER_BITS-1:2]),
      .write_data  (write_data),
      .read_data   (read_data[k])
    );
  end

  // bank of the read in flight, one-hot
  always_ff @(posedge clk) begin
    read_bank <= 4'b0001 << read_entry[1:0];
  end

endmodule
