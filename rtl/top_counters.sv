// Node 0 event counters. Updates count on the chain flit register, binning cycles on the walker's decisions.

module top_counters
  import tiler_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              advance,
  input  logic [SLICES-1:0] window_mask,

  input  logic              flit_valid,
  input  logic [SLICES-1:0] flit_mask,
  input  logic              flit_end_pass,
  input  logic              batch_done,

  output logic [15:0]       batches,
  output logic [15:0]       updates,
  output logic [15:0]       binning_cycles
);

  logic        update_window;
  logic        pass_active;
  logic [15:0] since_update;
  logic [15:0] binning_step;
  logic [2:0]  update_count;

  // A flit can wait in the pending register until its primitive's next touched window, so the chain flits do
  // not mark when the updates were walked. The walker's decision does, one cycle later from this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_window <= 1'b0;
    end else begin
      update_window <= advance & (|window_mask);
    end
  end

  always_comb begin
    update_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      update_count = update_count + {2'b00, flit_mask[s]};
    end
  end

  // Binning cycles of a pass run from its first window with updates to its last, both counted. Each such window
  // adds the cycles since the one before it, and the first adds one. The pass ends on the end-of-pass flit,
  // which enters the chain before the walker can resume, because the walker waits for every slice to report
  // that pass done.
  assign binning_step = pass_active ? since_update : 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batches <= '0;
      updates <= '0;
      binning_cycles <= '0;
      pass_active <= 1'b0;
      since_update <= '0;
    end else begin
      if (batch_done) begin
        batches <= batches + 1'b1;
      end
      if (flit_valid) begin
        updates <= updates + {13'd0, update_count};
      end
      if (update_window) begin
        binning_cycles <= binning_cycles + binning_step;
        since_update <= 16'd1;
      end else if (pass_active) begin
        since_update <= since_update + 1'b1;
      end
      if (flit_valid & flit_end_pass) begin
        pass_active <= 1'b0;
      end else if (update_window) begin
        pass_active <= 1'b1;
      end
    end
  end

endmodule
