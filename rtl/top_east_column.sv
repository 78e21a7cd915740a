// East register column: tile stream and ring outputs

module top_east_column
  import tiler_pkg::*;
#(
  localparam int WORD_BITS = 32
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic [SLICES-1:0]           lane_valid,
  input  logic [SLICES*WORD_BITS-1:0] lane_data,
  output logic [SLICES-1:0]           lane_ready,
  output logic [SLICES-1:0]           tile_valid,
  output logic [SLICES*WORD_BITS-1:0] tile_data,
  input  logic [SLICES-1:0]           tile_ready,

  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_valid,
  input  logic [RING_BITS-1:0]        ring_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data
);

  logic [SLICES-1:0] stream_valid;
  logic              ring_valid_q;
  logic              core_east_rst_n;
  logic              ring_east_rst_n;

  // The column synchronises the reset pins itself. The resets that pass through the slices
  // arrive up to five cycles late, and the outputs must fall with the pins.
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_east_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_east_rst_n)
  );

  // Lane j of the last slice carries slice 3 - j, so raster pipe k is slice k.
  for (genvar j = 0; j < SLICES; j++) begin : g_pipe
    skid_register #(
      .WIDTH (WORD_BITS)
    ) u_skid (
      .clk       (core_clk),
      .rst_n     (core_east_rst_n),
      .in_valid  (lane_valid[j]),
      .in_data   (lane_data[j*WORD_BITS +: WORD_BITS]),
      .in_ready  (lane_ready[j]),
      .out_valid (stream_valid[SLICES-1-j]),
      .out_data  (tile_data[(SLICES-1-j)*WORD_BITS +: WORD_BITS]),
      .out_ready (tile_ready[SLICES-1-j])
    );
  end

  // valid outputs drop before the next edge of a reset
  assign tile_valid = stream_valid & {SLICES{core_east_rst_n}};

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_east_rst_n) begin
      ring_valid_q <= 1'b0;
    end else begin
      ring_valid_q <= ring_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data;
  end

  assign ring_out_valid = ring_valid_q & ring_east_rst_n;

endmodule
