// Slice ring node, read only, with its counters mirrored from the core

module slice_ring
  import tiler_pkg::*;
#(
  parameter int REGISTERS = 7
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic [1:0]                     slice_id,
  input  logic                           ring_in_valid,
  input  logic [RING_BITS-1:0]           ring_in_data,
  output logic                           ring_out_valid,
  output logic [RING_BITS-1:0]           ring_out_data,
  input  logic [REGISTERS*RING_BITS-1:0] core_values
);

  logic [REGISTERS*RING_BITS-1:0] ring_values;

  // Slice registers cannot be written, so the write port of the node is left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // The mirror restarts as soon as it finishes, so its busy and load outputs are not needed.
  cdc_handshake #(
    .WIDTH (REGISTERS * RING_BITS)
  ) u_mirror (
    .source_clk        (core_clk),
    .source_rst_n      (core_rst_n),
    .source_start      (1'b1),
    .source_data       (core_values),
    .source_busy       (),
    .destination_clk   (ring_clk),
    .destination_rst_n (ring_rst_n),
    .destination_data  (ring_values),
    .destination_load  ()
  );

  ring_node #(
    .REGISTERS (REGISTERS)
  ) u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .node_id        (RING_NODE_BITS'(slice_id) + 1'b1),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .read_values    (ring_values),
    .write_strobe   (),
    .write_register (),
    .write_data     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
