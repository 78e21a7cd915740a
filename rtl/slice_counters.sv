// Slice node counters on the core side, in ring register order

module slice_counters
  import tiler_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LIST_POINTER_BITS:0]     entries_taken,
  input  logic                           pass_done,
  input  logic                           update,
  input  logic                           cull,
  input  logic                           skipped,
  input  logic                           readout_cycle,
  input  logic                           word_sent,
  output logic [REG_WORDS:0][RING_BITS-1:0] values
);

  logic [REG_WORDS:REG_PASSES] event_seen;
  logic [REG_WORDS:REG_PASSES] event_held;
  logic [REG_WORDS:REG_PASSES][RING_BITS-1:0] count;

  assign event_seen[REG_PASSES] = pass_done;
  assign event_seen[REG_SLICE_UPDATES] = update;
  assign event_seen[REG_CULLED] = cull;
  assign event_seen[REG_SKIPPED] = skipped;
  assign event_seen[REG_READOUT_CYCLES] = readout_cycle;
  assign event_seen[REG_WORDS] = word_sent;

  // Events are counted a cycle late, so that lane_out_ready, which arrives late from the
  // neighbour, does not feed the 16-bit increment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held <= '0;
      count <= '0;
    end else begin
      event_held <= event_seen;
      for (int r = int'(REG_PASSES); r <= int'(REG_WORDS); r++) begin
        count[r] <= count[r] + RING_BITS'(event_held[r]);
      end
    end
  end

  assign values[REG_ENTRIES] = RING_BITS'(entries_taken);
  assign values[REG_WORDS:REG_PASSES] = count;

endmodule
