// Four-state reset check of the tiler_slice netlist

`timescale 1ps / 1ps

module tiler_slice_reset_tb;
  import tiler_pkg::*;

  localparam int CORE_HALF_PERIOD = 533;
  localparam int RING_HALF_PERIOD = 5000;
  localparam int RING_PHASE = 2345;
  localparam int RESET_CYCLES = 16;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int RING_CHECK_CYCLES = 60;

  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_in_n = 1'b0;
  logic                   ring_rst_in_n = 1'b0;
  logic                   scan_enable = 1'b0;
  logic [1:0]             slice_id = 2'd0;
  logic [FLIT_BITS-1:0]   chain_in;
  logic [2:0]             lane_in_valid = '0;
  logic [95:0]            lane_in_data = 'x;
  logic [3:0]             lane_out_ready = '1;
  logic [2:0]             status_in = '0;
  logic                   ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]   ring_in_data = 'x;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;

  wire                   core_rst_out_n;
  wire                   ring_rst_out_n;
  wire [FLIT_BITS-1:0]   chain_out;
  wire [2:0]             lane_in_ready;
  wire [3:0]             lane_out_valid;
  wire [127:0]           lane_out_data;
  wire [3:0]             status_out;
  wire                   ring_out_valid;
  wire [RING_BITS-1:0]   ring_out_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  // Idle chain: the flags that the west neighbour resets are low, the fields
  // that they qualify unknown.
  flit_t idle_flit;
  flit_t out_flit;

  initial begin
    idle_flit = 'x;
    idle_flit.valid = 1'b0;
    idle_flit.config_flit = 1'b0;
    idle_flit.setup_write = 1'b0;
    idle_flit.mask = '0;
    idle_flit.end_primitive = 1'b0;
    idle_flit.end_pass = 1'b0;
    idle_flit.end_batch = 1'b0;
    chain_in = idle_flit;
  end

  assign out_flit = flit_t'(chain_out);

  tiler_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_enable    (scan_enable),
    .slice_id       (slice_id),
    .core_rst_in_n  (core_rst_in_n),
    .core_rst_out_n (core_rst_out_n),
    .ring_rst_in_n  (ring_rst_in_n),
    .ring_rst_out_n (ring_rst_out_n),
    .chain_in       (chain_in),
    .chain_out      (chain_out),
    .lane_in_valid  (lane_in_valid),
    .lane_in_data   (lane_in_data),
    .lane_in_ready  (lane_in_ready),
    .lane_out_valid (lane_out_valid),
    .lane_out_data  (lane_out_data),
    .lane_out_ready (lane_out_ready),
    .status_in      (status_in),
    .status_out     (status_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "clocks_and_samples.svh"

  // Both resets start asserted, as at power-up, and are released on a falling
  // edge after the specified minimum length.
  always @(negedge core_clk) begin
    if (core_cycle == RESET_CYCLES) core_rst_in_n <= 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_cycle == RESET_CYCLES) ring_rst_in_n <= 1'b1;
  end

  // control outputs after the release
  always @(negedge core_clk) begin
    if (core_cycle >= RESET_CYCLES && core_cycle < RESET_CYCLES + CORE_CHECK_CYCLES) begin
      core_samples++;
      sample("core_rst_out_n", core_rst_out_n, core_unknown);
      sample("chain_out.valid", out_flit.valid, core_unknown);
      sample("chain_out.config_flit", out_flit.config_flit, core_unknown);
      sample("chain_out.setup_write", out_flit.setup_write, core_unknown);
      sample("chain_out.mask", out_flit.mask, core_unknown);
      sample("chain_out.end_primitive", out_flit.end_primitive, core_unknown);
      sample("chain_out.end_pass", out_flit.end_pass, core_unknown);
      sample("chain_out.end_batch", out_flit.end_batch, core_unknown);
      sample("lane_in_ready", lane_in_ready, core_unknown);
      sample("lane_out_valid", lane_out_valid, core_unknown);
      sample("status_out", status_out, core_unknown);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= RESET_CYCLES && ring_cycle < RESET_CYCLES + RING_CHECK_CYCLES) begin
      ring_samples++;
      sample("ring_rst_out_n", ring_rst_out_n, ring_unknown);
      sample("ring_out_valid", ring_out_valid, ring_unknown);
    end
  end

  // The initial clear ends with pass 0 reported on the slice's own status lane.
  int clear_cycle = -1;

  always @(negedge core_clk) begin
    if (clear_cycle < 0 && core_cycle > RESET_CYCLES && status_out[0] === 1'b0) begin
      clear_cycle = core_cycle - RESET_CYCLES;
    end
  end

  // end once both windows are over
  initial begin
    wait (core_cycle >= RESET_CYCLES + CORE_CHECK_CYCLES && ring_cycle >= RESET_CYCLES + RING_CHECK_CYCLES);
    #1;
    $display("four_state tiler_slice core_clk outputs: %0d cycles checked, %0d unknown samples", core_samples,
             core_unknown);
    $display("four_state tiler_slice ring_clk outputs: %0d cycles checked, %0d unknown samples", ring_samples,
             ring_unknown);
    $display("four_state tiler_slice status lane 0 at pass 0 %0d cycles after the core reset", clear_cycle);
    if (core_unknown == 0 && ring_unknown == 0 && core_samples == CORE_CHECK_CYCLES &&
        ring_samples == RING_CHECK_CYCLES && clear_cycle >= 0) begin
      $display("four_state tiler_slice PASS");
    end else begin
      $display("four_state tiler_slice FAIL");
    end
    $finish;
  end

endmodule
