// Jimma-Tiler top level

module jimma_tiler
  import tiler_pkg::*;
#(
  localparam int LAST_BIT = PRIM_YMAX_LSB + BIN_COORD_BITS,
  localparam int STORED_BITS = LAST_BIT + 1,
  localparam int WORD_BITS = 32,
  localparam int LANES = SLICES,
  localparam int WEST_LANES = SLICES - 1
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        prim_valid,
  output logic                        prim_ready,
  input  logic [PRIM_BITS-1:0]        prim_data,
  input  logic                        prim_last,
  output logic [SLICES-1:0]           tile_valid,
  input  logic [SLICES-1:0]           tile_ready,
  output logic [SLICES*WORD_BITS-1:0] tile_data,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,
  input  logic                        scan_enable,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // resets
  logic                               core_sync_rst_n;
  logic                               ring_sync_rst_n;

  // input and buffer
  logic                               input_valid;
  logic [STORED_BITS-1:0]             input_word;
  logic                               read_issue;
  logic                               read_issue_next;
  logic                               room_one_next;
  logic                               room_two_next;
  logic                               fetch_valid;
  logic [STORED_BITS-1:0]             fetch_word;
  logic                               fetch_take;

  // walker
  logic                               next_valid;
  logic [STORED_BITS-1:0]             next_word;
  logic [3:0][2:0][31:0]              next_corner;
  logic                               next_take;
  logic                               window_valid;
  logic [SLICES-1:0]                  window_mask;
  logic [BIN_COORD_BITS-1:0]          window_x;
  logic [BIN_COORD_BITS-1:0]          window_y;
  logic                               window_last;
  logic                               window_batch_end;
  logic [SETUP_BITS-1:0]              window_setup;
  logic                               walker_enable;
  logic                               advance;
  logic [SLICES-1:0]                  count_full;
  logic                               slot_ready;

  // configuration and counters
  logic [63:0]                        pending_config;
  logic [63:0]                        batch_config;
  logic                               config_start;
  logic                               clear_done;
  logic                               batch_done;
  logic [15:0]                        batches;
  logic [15:0]                        updates;
  logic [15:0]                        binning_cycles;

  // Slice row. Chain, reset, ring and scan nets are numbered by the slice they enter, lanes and status lanes by
  // the slice that drives them.
  flit_t                              chain_flit;
  flit_t                              slice_chain_1;
  flit_t                              slice_chain_2;
  flit_t                              slice_chain_3;
  logic [SLICES-1:1]                  slice_core_rst_n;
  logic [SLICES-1:1]                  slice_ring_rst_n;
  logic [SLICES:0]                    slice_ring_valid;
  logic [RING_BITS-1:0]               slice_ring_data [SLICES+1];
  logic [SCAN_CHAINS-1:0]             slice_scan [SLICES];
  logic [LANES-1:0]                   lane_valid [SLICES];
  logic [LANES*WORD_BITS-1:0]         lane_data [SLICES];
  logic [LANES-1:0]                   lane_ready [SLICES];
  logic [WEST_LANES-1:0]              west_lane_ready [SLICES];
  logic [SLICES-1:0]                  status [SLICES];

  // outputs of the lanes and status lanes that no neighbour takes
  logic [WEST_LANES-1:0]              unused_lane_valid;
  logic [WEST_LANES*WORD_BITS-1:0]    unused_lane_data;
  logic [WEST_LANES-1:0]              unused_west_lane_ready;
  logic [WEST_LANES-1:0]              unused_status;

  // resets
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_sync_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_sync_rst_n)
  );

  // primitive path
  top_input u_input (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_data       (prim_data),
    .prim_last       (prim_last),
    .input_valid     (input_valid),
    .input_word      (input_word),
    .read_issue      (read_issue),
    .read_issue_next (read_issue_next),
    .room_one_next   (room_one_next),
    .room_two_next   (room_two_next),
    .clear_done      (clear_done),
    .pending_config  (pending_config),
    .batch_config    (batch_config),
    .config_sent     (config_start)
  );

  top_buffer u_buffer (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .scan_enable     (scan_enable),
    .input_valid     (input_valid),
    .input_word      (input_word),
    .read_issue      (read_issue),
    .read_issue_next (read_issue_next),
    .room_one_next   (room_one_next),
    .room_two_next   (room_two_next),
    .fetch_valid     (fetch_valid),
    .fetch_word      (fetch_word),
    .fetch_take      (fetch_take),
    .next_take       (next_take)
  );

  top_prepare u_prepare (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .fetch_valid   (fetch_valid),
    .fetch_word    (fetch_word),
    .fetch_take    (fetch_take),
    .next_valid    (next_valid),
    .next_word     (next_word),
    .next_corner   (next_corner),
    .next_take     (next_take)
  );

  top_walker u_walker (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .next_valid       (next_valid),
    .next_word        (next_word),
    .next_corner      (next_corner),
    .next_take        (next_take),
    .size_load        (config_start),
    .batch_size       (batch_config[CONFIG_WIDTH_LSB +: 2 * BIN_COORD_BITS]),
    .enable           (walker_enable),
    .count_full       (count_full),
    .slot_ready       (slot_ready),
    .advance          (advance),
    .window_valid     (window_valid),
    .window_mask      (window_mask),
    .window_x         (window_x),
    .window_y         (window_y),
    .window_last      (window_last),
    .window_batch_end (window_batch_end),
    .window_setup     (window_setup)
  );

  top_flit_control u_flit_control (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .window_valid     (window_valid),
    .window_mask      (window_mask),
    .window_x         (window_x),
    .window_y         (window_y),
    .window_last      (window_last),
    .window_batch_end (window_batch_end),
    .window_setup     (window_setup),
    .next_valid       (next_valid),
    .walker_enable    (walker_enable),
    .count_full       (count_full),
    .slot_ready       (slot_ready),
    .advance          (advance),
    .batch_config     (batch_config),
    .config_start     (config_start),
    .clear_done       (clear_done),
    .batch_done       (batch_done),
    .status           (status[0]),
    .chain            (chain_flit)
  );

  top_counters u_counters (
    .clk            (core_clk),
    .rst_n          (core_sync_rst_n),
    .advance        (advance),
    .window_mask    (window_mask),
    .flit_valid     (chain_flit.valid),
    .flit_mask      (chain_flit.mask),
    .flit_end_pass  (chain_flit.end_pass),
    .batch_done     (batch_done),
    .batches        (batches),
    .updates        (updates),
    .binning_cycles (binning_cycles)
  );

  // ring node 0
  top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (slice_ring_valid[0]),
    .ring_out_data  (slice_ring_data[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .batches        (batches),
    .updates        (updates),
    .binning_cycles (binning_cycles),
    .pending_config (pending_config)
  );

  // The chains enter the slices straight from scan_in. The top's own flops are
  // stitched in after placement, behind u_slice3, so scan_out is tied low until then.
  assign slice_scan[0] = scan_in;
  assign scan_out = '0;

  // slices, west to east
  tiler_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_enable    (scan_enable),
    .slice_id       (2'd0),
    .core_rst_in_n  (core_sync_rst_n),
    .core_rst_out_n (slice_core_rst_n[1]),
    .ring_rst_in_n  (ring_sync_rst_n),
    .ring_rst_out_n (slice_ring_rst_n[1]),
    .chain_in       (chain_flit),
    .chain_out      (slice_chain_1),
    .lane_in_valid  ('0),
    .lane_in_data   ('0),
    .lane_in_ready  (west_lane_ready[0]),
    .lane_out_valid (lane_valid[0]),
    .lane_out_data  (lane_data[0]),
    .lane_out_ready (lane_ready[0]),
    .status_in      (status[1][WEST_LANES-1:0]),
    .status_out     (status[0]),
    .ring_in_valid  (slice_ring_valid[0]),
    .ring_in_data   (slice_ring_data[0]),
    .ring_out_valid (slice_ring_valid[1]),
    .ring_out_data  (slice_ring_data[1]),
    .scan_in        (slice_scan[0]),
    .scan_out       (slice_scan[1])
  );

  tiler_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_enable    (scan_enable),
    .slice_id       (2'd1),
    .core_rst_in_n  (slice_core_rst_n[1]),
    .core_rst_out_n (slice_core_rst_n[2]),
    .ring_rst_in_n  (slice_ring_rst_n[1]),
    .ring_rst_out_n (slice_ring_rst_n[2]),
    .chain_in       (slice_chain_1),
    .chain_out      (slice_chain_2),
    .lane_in_valid  (lane_valid[0][WEST_LANES-1:0]),
    .lane_in_data   (lane_data[0][WEST_LANES*WORD_BITS-1:0]),
    .lane_in_ready  (west_lane_ready[1]),
    .lane_out_valid (lane_valid[1]),
    .lane_out_data  (lane_data[1]),
    .lane_out_ready (lane_ready[1]),
    .status_in      (status[2][WEST_LANES-1:0]),
    .status_out     (status[1]),
    .ring_in_valid  (slice_ring_valid[1]),
    .ring_in_data   (slice_ring_data[1]),
    .ring_out_valid (slice_ring_valid[2]),
    .ring_out_data  (slice_ring_data[2]),
    .scan_in        (slice_scan[1]),
    .scan_out       (slice_scan[2])
  );

  tiler_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_enable    (scan_enable),
    .slice_id       (2'd2),
    .core_rst_in_n  (slice_core_rst_n[2]),
    .core_rst_out_n (slice_core_rst_n[3]),
    .ring_rst_in_n  (slice_ring_rst_n[2]),
    .ring_rst_out_n (slice_ring_rst_n[3]),
    .chain_in       (slice_chain_2),
    .chain_out      (slice_chain_3),
    .lane_in_valid  (lane_valid[1][WEST_LANES-1:0]),
    .lane_in_data   (lane_data[1][WEST_LANES*WORD_BITS-1:0]),
    .lane_in_ready  (west_lane_ready[2]),
    .lane_out_valid (lane_valid[2]),
    .lane_out_data  (lane_data[2]),
    .lane_out_ready (lane_ready[2]),
    .status_in      (status[3][WEST_LANES-1:0]),
    .status_out     (status[2]),
    .ring_in_valid  (slice_ring_valid[2]),
    .ring_in_data   (slice_ring_data[2]),
    .ring_out_valid (slice_ring_valid[3]),
    .ring_out_data  (slice_ring_data[3]),
    .scan_in        (slice_scan[2]),
    .scan_out       (slice_scan[3])
  );

  // The last slice has no east neighbour: its status input never reports a finished pass, and its chain, reset
  // and scan outputs are left open.
  tiler_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_enable    (scan_enable),
    .slice_id       (2'd3),
    .core_rst_in_n  (slice_core_rst_n[3]),
    .core_rst_out_n (),
    .ring_rst_in_n  (slice_ring_rst_n[3]),
    .ring_rst_out_n (),
    .chain_in       (slice_chain_3),
    .chain_out      (),
    .lane_in_valid  (lane_valid[2][WEST_LANES-1:0]),
    .lane_in_data   (lane_data[2][WEST_LANES*WORD_BITS-1:0]),
    .lane_in_ready  (west_lane_ready[3]),
    .lane_out_valid (lane_valid[3]),
    .lane_out_data  (lane_data[3]),
    .lane_out_ready (lane_ready[3]),
    .status_in      ({WEST_LANES{1'b1}}),
    .status_out     (status[3]),
    .ring_in_valid  (slice_ring_valid[3]),
    .ring_in_data   (slice_ring_data[3]),
    .ring_out_valid (slice_ring_valid[4]),
    .ring_out_data  (slice_ring_data[4]),
    .scan_in        (slice_scan[3]),
    .scan_out       ()
  );

  // Lane 3 of the first three slices only repeats an idle lane tied at the first slice, so nothing takes
  // it and its ready is tied high.
  for (genvar k = 0; k < SLICES - 1; k++) begin : g_lane_ready
    assign lane_ready[k] = {1'b1, west_lane_ready[k+1]};
    assign unused_lane_valid[k] = lane_valid[k][LANES-1];
    assign unused_lane_data[k*WORD_BITS +: WORD_BITS] = lane_data[k][(LANES-1)*WORD_BITS +: WORD_BITS];
    assign unused_status[k] = status[k+1][SLICES-1];
  end

  assign unused_west_lane_ready = west_lane_ready[0];

  // east column
  top_east_column u_east_column (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_valid     (lane_valid[3]),
    .lane_data      (lane_data[3]),
    .lane_ready     (lane_ready[3]),
    .tile_valid     (tile_valid),
    .tile_data      (tile_data),
    .tile_ready     (tile_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_valid     (slice_ring_valid[4]),
    .ring_data      (slice_ring_data[4]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

endmodule
