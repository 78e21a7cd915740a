// Four-state reset check of the jimma_tiler netlist with its four slices

`timescale 1ps / 1ps

module jimma_tiler_reset_tb;
  import tiler_pkg::*;

  localparam int CORE_HALF_PERIOD = 533;
  localparam int RING_HALF_PERIOD = 5000;
  localparam int RING_PHASE = 2345;
  localparam int RESET_CYCLES = 16;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int RING_CHECK_CYCLES = 60;

  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   prim_valid = 1'b0;
  logic [PRIM_BITS-1:0]   prim_data = 'x;
  logic                   prim_last = 1'bx;
  logic [SLICES-1:0]      tile_ready = '1;
  logic                   ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]   ring_in_data = 'x;
  logic                   scan_enable = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;

  wire                    prim_ready;
  wire [SLICES-1:0]       tile_valid;
  wire [SLICES*32-1:0]    tile_data;
  wire                    ring_out_valid;
  wire [RING_BITS-1:0]    ring_out_data;
  wire [SCAN_CHAINS-1:0]  scan_out;

  jimma_tiler dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .prim_last      (prim_last),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "clocks_and_samples.svh"

  // Both resets start asserted, as at power-up, and are released on a falling
  // edge after the specified minimum length.
  always @(negedge core_clk) begin
    if (core_cycle == RESET_CYCLES) core_rst_n <= 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_cycle == RESET_CYCLES) ring_rst_n <= 1'b1;
  end

  // control outputs after the release
  always @(negedge core_clk) begin
    if (core_cycle >= RESET_CYCLES && core_cycle < RESET_CYCLES + CORE_CHECK_CYCLES) begin
      core_samples++;
      sample("prim_ready", prim_ready, core_unknown);
      sample("tile_valid", tile_valid, core_unknown);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= RESET_CYCLES && ring_cycle < RESET_CYCLES + RING_CHECK_CYCLES) begin
      ring_samples++;
      sample("ring_out_valid", ring_out_valid, ring_unknown);
    end
  end

  // The first primitive may be taken once the slices have cleared their bins.
  int ready_cycle = -1;

  always @(negedge core_clk) begin
    if (ready_cycle < 0 && prim_ready === 1'b1) begin
      ready_cycle = core_cycle - RESET_CYCLES;
    end
  end

  // end once both windows are over
  initial begin
    wait (core_cycle >= RESET_CYCLES + CORE_CHECK_CYCLES && ring_cycle >= RESET_CYCLES + RING_CHECK_CYCLES);
    #1;
    $display("four_state jimma_tiler core_clk outputs: %0d cycles checked, %0d unknown samples", core_samples,
             core_unknown);
    $display("four_state jimma_tiler ring_clk outputs: %0d cycles checked, %0d unknown samples", ring_samples,
             ring_unknown);
    $display("four_state jimma_tiler prim_ready high %0d cycles after the core reset", ready_cycle);
    if (core_unknown == 0 && ring_unknown == 0 && core_samples == CORE_CHECK_CYCLES &&
        ring_samples == RING_CHECK_CYCLES && ready_cycle >= 0) begin
      $display("four_state jimma_tiler PASS");
    end else begin
      $display("four_state jimma_tiler FAIL");
    end
    $finish;
  end

endmodule
