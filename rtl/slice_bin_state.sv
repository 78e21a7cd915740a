// Bin state in two register files, split on the low local address bit, and the initial clear

module slice_bin_state
  import tiler_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        append_read,
  input  logic [7:0]  append_read_address,
  input  logic        readout_read,
  input  logic [7:0]  readout_read_address,
  input  logic        readout_write,
  input  logic [7:0]  readout_write_address,
  input  logic [63:0] readout_write_data,
  output logic [1:0]  maintenance_enable,
  output logic [6:0]  maintenance_address,
  output logic [63:0] maintenance_word,
  input  logic [1:0]  write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data0,
  output logic [63:0] read_data1,
  output logic        clearing,
  output logic        clear_done
);

  logic [6:0]       clear_address;
  logic [7:0]       read_address;
  logic [1:0]       read_enable;
  logic [1:0][63:0] read_data;

  // initial clear, both macros at once
  assign clear_done = clearing & (&clear_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= ~clear_done;
      clear_address <= clear_address + 1'b1;
    end
  end

  // Clear and write-back words reach the write port through the merge of the append pipeline.
  always_comb begin
    if (clearing) begin
      maintenance_enable = {2{rst_n}};
      maintenance_address = clear_address;
      maintenance_word = BIN_STATE_CLEAR;
    end else begin
      maintenance_enable = {readout_write & readout_write_address[0], readout_write & ~readout_write_address[0]};
      maintenance_address = readout_write_address[7:1];
      maintenance_word = readout_write_data;
    end
  end

  // read port
  assign read_address = readout_read ? readout_read_address : append_read_address;

  for (genvar k = 0; k < 2; k++) begin : g_macro
    assign read_enable[k] = (append_read | readout_read) & (read_address[0] == 1'(k));

    sram_128x64_1r1w u_sram (
      .clk           (clk),
      .scan_enable   (scan_enable),
      .read_enable   (read_enable[k]),
      .read_address  (read_address[7:1]),
      .read_data     (read_data[k]),
      .write_enable  (write_enable[k]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  assign read_data0 = read_data[0];
  assign read_data1 = read_data[1];

endmodule
