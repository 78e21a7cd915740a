// Tiler slice
// A slice takes the chain flits of the top, tests and appends the updates of its own bin in each
// window, and reads its bins out at the end of every pass on its own stream lane. It passes the chain,
// the resets, the ring and the neighbours' stream and status lanes on, with fixed registers per slice.

module tiler_slice
  import tiler_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   scan_enable,
  input  logic [1:0]             slice_id,
  input  logic                   core_rst_in_n,
  output logic                   core_rst_out_n,
  input  logic                   ring_rst_in_n,
  output logic                   ring_rst_out_n,
  input  logic [FLIT_BITS-1:0]   chain_in,
  output logic [FLIT_BITS-1:0]   chain_out,
  input  logic [2:0]             lane_in_valid,
  input  logic [95:0]            lane_in_data,
  output logic [2:0]             lane_in_ready,
  output logic [3:0]             lane_out_valid,
  output logic [127:0]           lane_out_data,
  input  logic [3:0]             lane_out_ready,
  input  logic [2:0]             status_in,
  output logic [3:0]             status_out,
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,
  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_REGISTERS = int'(REG_WORDS) + 1;

  logic core_rst_n;
  logic ring_rst_n;

  // chain
  logic                                   flit_update;
  logic [BIN_COORD_BITS-1:0]              flit_bin_x;
  logic [BIN_COORD_BITS-1:0]              flit_bin_y;
  logic [SLOT_BITS-1:0]                   flit_slot;
  logic                                   flit_setup_write;
  logic [SETUP_SLOTS-1:0]                 slot_write;
  logic [SETUP_BITS-1:0]                  flit_setup;
  logic                                   config_write;
  logic                                   flit_end_pass;
  logic                                   flit_end_batch;
  logic                                   flit_parity;

  // configuration and slots
  logic [2:0][THRESHOLD_BITS-1:0]         thresholds;
  logic [BIN_COORD_BITS-1:0]              width_minus_one;
  logic [BIN_COORD_BITS-1:0]              height_minus_one;
  logic [SETUP_SLOTS-1:0][SETUP_Z0_LSB-1:0] slot_edges;
  logic [SETUP_SLOTS-1:0][SETUP_ZMIN_LSB-SETUP_Z0_LSB-1:0] slot_planes;
  logic [SETUP_SLOTS-1:0][SETUP_BITS-SETUP_ZMIN_LSB-1:0] slot_ranges;

  // coverage to append
  logic                                   covered_update;
  logic [7:0]                             covered_address;
  logic                                   covered_full;
  logic [DEPTH_BITS-1:0]                  covered_near;
  logic [DEPTH_BITS-1:0]                  covered_far;
  logic [INDEX_BITS-1:0]                  covered_index;
  logic                                   covered_end_pass;
  logic                                   covered_end_batch;
  logic                                   covered_parity;

  // append
  logic [1:0]                             state_write;
  logic [6:0]                             state_write_address;
  logic [63:0]                            state_write_data;
  logic                                   entry_write;
  logic [LIST_POINTER_BITS-1:0]           entry_write_number;
  logic [31:0]                            entry_write_data;
  logic                                   pass_end;
  logic                                   pass_end_batch;
  logic                                   pass_parity;
  logic [LIST_POINTER_BITS:0]             entries_taken;
  logic                                   counted_update;
  logic                                   counted_cull;

  // bin state
  logic [63:0]                            state_data0;
  logic [63:0]                            state_data1;
  logic [1:0]                             maintenance_enable;
  logic [6:0]                             maintenance_address;
  logic [63:0]                            maintenance_word;
  logic                                   clearing;
  logic                                   clear_done;

  // readout
  logic                                   readout_state_read;
  logic [7:0]                             readout_state_address;
  logic                                   readout_write;
  logic [7:0]                             readout_write_address;
  logic [63:0]                            readout_write_data;
  logic                                   entry_read;
  logic [LIST_POINTER_BITS-1:0]           entry_read_number;
  logic [3:0][31:0]                       entry_read_data;
  logic [3:0]                             entry_read_bank;
  logic                                   own_valid;
  logic [31:0]                            own_data;
  logic                                   own_ready;
  logic                                   readout_busy;
  logic                                   readout_done;
  logic                                   readout_parity;
  logic                                   readout_skipped;
  logic                                   readout_cycle;

  logic [SLICE_REGISTERS-1:0][RING_BITS-1:0] counter_values;

  // resets, one register per slice
  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_in_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n <= ring_rst_in_n;
  end

  assign core_rst_out_n = core_rst_n;
  assign ring_rst_out_n = ring_rst_n;
  assign scan_out = '0;

  slice_chain u_chain (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .slice_id     (slice_id),
    .chain_in     (chain_in),
    .chain_out    (chain_out),
    .update       (flit_update),
    .bin_x        (flit_bin_x),
    .bin_y        (flit_bin_y),
    .slot         (flit_slot),
    .setup_write  (flit_setup_write),
    .slot_write   (slot_write),
    .setup        (flit_setup),
    .config_write (config_write),
    .end_pass     (flit_end_pass),
    .end_batch    (flit_end_batch),
    .parity       (flit_parity)
  );

  slice_config u_config (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .config_write     (config_write),
    .setup            (flit_setup[CONFIG_HEIGHT_LSB+BIN_COORD_BITS-1:0]),
    .thresholds       (thresholds),
    .width_minus_one  (width_minus_one),
    .height_minus_one (height_minus_one)
  );

  slice_setup_slots u_setup_slots (
    .clk         (core_clk),
    .scan_enable (scan_enable),
    .slot_write  (slot_write),
    .setup       (flit_setup),
    .slot_edges  (slot_edges),
    .slot_planes (slot_planes),
    .slot_ranges (slot_ranges)
  );

  slice_coverage u_coverage (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .slot_edges       (slot_edges),
    .slot_planes      (slot_planes),
    .slot_ranges      (slot_ranges),
    .slot_write       (slot_write),
    .update           (flit_update),
    .slot             (flit_slot),
    .bin_x            (flit_bin_x),
    .bin_y            (flit_bin_y),
    .end_pass         (flit_end_pass),
    .end_batch        (flit_end_batch),
    .parity           (flit_parity),
    .result_update    (covered_update),
    .result_address   (covered_address),
    .result_covered   (covered_full),
    .result_near      (covered_near),
    .result_far       (covered_far),
    .result_index     (covered_index),
    .result_end_pass  (covered_end_pass),
    .result_end_batch (covered_end_batch),
    .result_parity    (covered_parity)
  );

  slice_append u_append (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .pass_clear          (readout_done),
    .update              (covered_update),
    .address             (covered_address),
    .covered             (covered_full),
    .near                (covered_near),
    .far                 (covered_far),
    .index               (covered_index),
    .end_pass            (covered_end_pass),
    .end_batch           (covered_end_batch),
    .parity              (covered_parity),
    .thresholds          (thresholds),
    .state_data0         (state_data0),
    .state_data1         (state_data1),
    .maintenance_enable  (maintenance_enable),
    .maintenance_address (maintenance_address),
    .maintenance_word    (maintenance_word),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .entry_write         (entry_write),
    .entry_number        (entry_write_number),
    .entry_data          (entry_write_data),
    .pass_end            (pass_end),
    .pass_end_batch      (pass_end_batch),
    .pass_parity         (pass_parity),
    .entries_taken       (entries_taken),
    .counted_update      (counted_update),
    .counted_cull        (counted_cull)
  );

  slice_bin_state u_bin_state (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .scan_enable           (scan_enable),
    .append_read           (covered_update),
    .append_read_address   (covered_address),
    .readout_read          (readout_state_read),
    .readout_read_address  (readout_state_address),
    .readout_write         (readout_write),
    .readout_write_address (readout_write_address),
    .readout_write_data    (readout_write_data),
    .maintenance_enable    (maintenance_enable),
    .maintenance_address   (maintenance_address),
    .maintenance_word      (maintenance_word),
    .write_enable          (state_write),
    .write_address         (state_write_address),
    .write_data            (state_write_data),
    .read_data0            (state_data0),
    .read_data1            (state_data1),
    .clearing              (clearing),
    .clear_done            (clear_done)
  );

  slice_entries u_entries (
    .clk         (core_clk),
    .scan_enable (scan_enable),
    .write       (entry_write),
    .write_entry (entry_write_number),
    .write_data  (entry_write_data),
    .read        (entry_read),
    .read_entry  (entry_read_number),
    .read_data   (entry_read_data),
    .read_bank   (entry_read_bank)
  );

  slice_readout u_readout (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .slice_id            (slice_id),
    .thresholds          (thresholds),
    .width_minus_one     (width_minus_one),
    .height_minus_one    (height_minus_one),
    .batch_start         (config_write),
    .pass_end            (pass_end),
    .pass_end_batch      (pass_end_batch),
    .pass_parity         (pass_parity),
    .entries_taken       (entries_taken),
    .state_read          (readout_state_read),
    .state_read_address  (readout_state_address),
    .state_data0         (state_data0),
    .state_data1         (state_data1),
    .state_write         (readout_write),
    .state_write_address (readout_write_address),
    .state_write_data    (readout_write_data),
    .entry_read          (entry_read),
    .entry_pointer       (entry_read_number),
    .entry_data          (entry_read_data),
    .entry_bank          (entry_read_bank),
    .word_valid          (own_valid),
    .word                (own_data),
    .word_ready          (own_ready),
    .busy                (readout_busy),
    .done                (readout_done),
    .done_parity         (readout_parity),
    .skipped             (readout_skipped),
    .counted_cycle       (readout_cycle)
  );

  slice_lanes u_lanes (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .own_valid      (own_valid),
    .own_data       (own_data),
    .own_ready      (own_ready),
    .lane_in_valid  (lane_in_valid),
    .lane_in_data   (lane_in_data),
    .lane_in_ready  (lane_in_ready),
    .lane_out_valid (lane_out_valid),
    .lane_out_data  (lane_out_data),
    .lane_out_ready (lane_out_ready)
  );

  slice_status u_status (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear_done     (clear_done),
    .readout_done   (readout_done),
    .readout_parity (readout_parity),
    .status_in      (status_in),
    .status_out     (status_out)
  );

  slice_counters u_counters (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .entries_taken (entries_taken),
    .pass_done     (clear_done | readout_done),
    .update        (counted_update),
    .cull          (counted_cull),
    .skipped       (readout_skipped),
    .readout_cycle (readout_cycle),
    .word_sent     (lane_out_valid[0] & lane_out_ready[0]),
    .values        (counter_values)
  );

  slice_ring #(
    .REGISTERS (SLICE_REGISTERS)
  ) u_ring (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .slice_id       (slice_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_values    (counter_values)
  );

  // The top sends no update, setup or configuration flit while a slice clears or reads out. The state is
  // random until the first core reset, so the check starts after one.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!((flit_update || flit_setup_write || config_write) && (clearing || readout_busy)));
    end
  end
`endif

endmodule
