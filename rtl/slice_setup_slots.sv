// Setup slots, each written through its own clock gate

module slice_setup_slots
  import tiler_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_enable,
  input  logic [SETUP_SLOTS-1:0]                 slot_write,
  input  logic [SETUP_BITS-1:0]                  setup,
  output logic [SETUP_SLOTS-1:0][SETUP_Z0_LSB-1:0] slot_edges,
  output logic [SETUP_SLOTS-1:0][SETUP_ZMIN_LSB-SETUP_Z0_LSB-1:0] slot_planes,
  output logic [SETUP_SLOTS-1:0][SETUP_BITS-SETUP_ZMIN_LSB-1:0] slot_ranges
);

  for (genvar k = 0; k < SETUP_SLOTS; k++) begin : g_slot
    logic                  gated_clk;
    logic [SETUP_BITS-1:0] setup_held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[k]),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      setup_held <= setup;
    end

    assign slot_edges[k] = setup_held[SETUP_Z0_LSB-1:0];
    assign slot_planes[k] = setup_held[SETUP_ZMIN_LSB-1:SETUP_Z0_LSB];
    assign slot_ranges[k] = setup_held[SETUP_BITS-1:SETUP_ZMIN_LSB];
  end

endmodule
