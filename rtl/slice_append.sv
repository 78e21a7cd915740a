// Append pipeline
// The merge stage culls the update against the bound of the bin word read in the previous cycle,
// prepends it to its bucket's list and lowers the bound for a covering update, all in one cycle. The
// merged word is written back a cycle later, so we forward it to an update of the same bin one or two
// places behind, whose read returned the old word. Sources are selected a cycle early and every
// source's bound is compared in parallel with the select, which leaves one comparator and the merge
// muxes in the loop. Clear and write-back words pass through the same merge, so the write port needs
// no mux.

module slice_append
  import tiler_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pass_clear,
  input  logic [2:0][THRESHOLD_BITS-1:0] thresholds,
  input  logic                           update,
  input  logic [7:0]                     address,
  input  logic                           covered,
  input  logic [DEPTH_BITS-1:0]          near,
  input  logic [DEPTH_BITS-1:0]          far,
  input  logic [INDEX_BITS-1:0]          index,
  input  logic                           end_pass,
  input  logic                           end_batch,
  input  logic                           parity,
  input  logic [63:0]                    state_data0,
  input  logic [63:0]                    state_data1,
  input  logic [1:0]                     maintenance_enable,
  input  logic [6:0]                     maintenance_address,
  input  logic [63:0]                    maintenance_word,
  output logic [1:0]                     state_write,
  output logic [6:0]                     state_write_address,
  output logic [63:0]                    state_write_data,
  output logic                           entry_write,
  output logic [LIST_POINTER_BITS-1:0]   entry_number,
  output logic [31:0]                    entry_data,
  output logic                           pass_end,
  output logic                           pass_end_batch,
  output logic                           pass_parity,
  output logic [LIST_POINTER_BITS:0]     entries_taken,
  output logic                           counted_update,
  output logic                           counted_cull
);

  localparam int SOURCES = 3;

  // merge stage
  logic                              merge_update;
  logic                              merge_end_pass;
  logic                              merge_end_batch;
  logic                              merge_parity;
  logic [7:0]                        merge_address;
  logic                              merge_covered;
  logic [DEPTH_BITS-1:0]             merge_near;
  logic [DEPTH_BITS-1:0]             merge_far;
  logic [INDEX_BITS-1:0]             merge_index;
  logic                              from_forward;
  logic                              from_previous;
  logic                              from_maintenance;
  logic [SOURCES-1:0]                merge_source;
  logic                              same_as_merge;
  logic                              same_as_write;

  // write stage
  logic                              write_update;
  logic [7:0]                        write_bin;
  logic [63:0]                       forward_word;
  logic [63:0]                       previous_word;

  // merge
  logic [2:0]                        at_or_above;
  logic [3:0]                        bucket;
  logic [63:0]                       early_word;
  logic [SOURCES-1:0][63:0]          source_word;
  logic [SOURCES-1:0]                cull_by;
  logic [SOURCES-1:0]                lower_by;
  logic [63:0]                       word;
  logic                              cull;
  logic                              lower;
  logic [3:0]                        take;
  logic [3:0][LIST_POINTER_BITS-1:0] heads;
  logic [3:0]                        empty;
  logic [3:0][LIST_POINTER_BITS-1:0] merged_heads;
  logic [3:0]                        merged_empty;
  logic [DEPTH_BITS-1:0]             merged_bound;
  logic [63:0]                       merged_word;
  logic [LIST_POINTER_BITS-1:0]      entry_next;
  logic                              append;
  logic [LIST_POINTER_BITS-1:0]      free_entry;
  logic [LIST_POINTER_BITS:0]        entries_after;
  logic                              entry_carry;

  // source select, a cycle early
  assign same_as_merge = update & merge_update & (address == merge_address);
  assign same_as_write = update & write_update & (address == write_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_update <= 1'b0;
      merge_end_pass <= 1'b0;
      merge_end_batch <= 1'b0;
    end else begin
      merge_update <= update;
      merge_end_pass <= end_pass;
      merge_end_batch <= end_batch;
    end
  end

  always_ff @(posedge clk) begin
    merge_parity <= parity;
    merge_address <= address;
    merge_covered <= covered;
    merge_near <= near;
    merge_far <= far;
    merge_index <= index;
    from_forward <= same_as_merge;
    from_previous <= ~same_as_merge & same_as_write;
    from_maintenance <= ~update;
    merge_source[0] <= same_as_merge | same_as_write | ~update;
    merge_source[1] <= update & ~same_as_merge & ~same_as_write & ~address[0];
    merge_source[2] <= update & ~same_as_merge & ~same_as_write & address[0];
  end

  // bucket, off the loop because the near depth is a register
  for (genvar k = 0; k < 3; k++) begin : g_threshold
    assign at_or_above[k] = merge_near >= {thresholds[k], 4'h0};
  end

  always_comb begin
    if (!merge_update) begin
      bucket = 4'b0000;
    end else if (at_or_above[2]) begin
      bucket = 4'b1000;
    end else if (at_or_above[1]) begin
      bucket = 4'b0100;
    end else if (at_or_above[0]) begin
      bucket = 4'b0010;
    end else begin
      bucket = 4'b0001;
    end
  end

  // sources: registered words, then the two macros
  assign early_word = (forward_word & {64{from_forward}})
                    | (previous_word & {64{from_previous}})
                    | (maintenance_word & {64{from_maintenance}});
  assign source_word[0] = early_word;
  assign source_word[1] = state_data0;
  assign source_word[2] = state_data1;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [DEPTH_BITS-1:0] bound;

    assign bound = source_word[s][BIN_BOUND_LSB +: DEPTH_BITS];
    assign cull_by[s] = merge_near > bound;
    assign lower_by[s] = merge_far < bound;
  end

  assign cull = |(merge_source & cull_by);
  assign lower = merge_update & merge_covered & (|(merge_source & lower_by));

  always_comb begin
    word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      word = word | (source_word[s] & {64{merge_source[s]}});
    end
  end

  // head, empty flag and bound merge
  assign heads = word[BIN_HEAD_LSB +: 4 * LIST_POINTER_BITS];
  assign empty = word[BIN_EMPTY_LSB +: 4];
  assign take = bucket & {4{~cull}};

  for (genvar b = 0; b < 4; b++) begin : g_bucket
    assign merged_heads[b] = take[b] ? free_entry : heads[b];
  end

  assign merged_empty = empty & ~take;
  assign merged_bound = lower ? merge_far : word[BIN_BOUND_LSB +: DEPTH_BITS];
  assign merged_word = {merged_bound, merged_empty, merged_heads};

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_update <= 1'b0;
      state_write <= 2'b00;
    end else begin
      write_update <= merge_update;
      if (merge_update) begin
        state_write <= {merge_address[0], ~merge_address[0]};
      end else begin
        state_write <= maintenance_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    forward_word <= merged_word;
    previous_word <= forward_word;
    write_bin <= merge_address;
    if (merge_update) begin
      state_write_address <= merge_address[7:1];
    end else begin
      state_write_address <= maintenance_address;
    end
  end

  assign state_write_data = forward_word;

  // An empty bucket gets a list of one entry that points to itself.
  always_comb begin
    entry_next = free_entry;
    for (int b = 0; b < 4; b++) begin
      if (bucket[b] && !empty[b]) begin
        entry_next = heads[b];
      end
    end
  end

  // allocation
  assign append = merge_update & ~cull;
  assign free_entry = entries_taken[LIST_POINTER_BITS-1:0];

  // The incremented count is written out bit by bit. As a sum, synthesis folds the append into
  // its carry input and puts the cull in front of the carry chain.
  always_comb begin
    entry_carry = 1'b1;
    for (int n = 0; n <= LIST_POINTER_BITS; n++) begin
      entries_after[n] = entries_taken[n] ^ entry_carry;
      entry_carry = entry_carry & entries_taken[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_taken <= '0;
    end else if (pass_clear) begin
      entries_taken <= '0;
    end else if (append) begin
      entries_taken <= entries_after;
    end
  end

  // entry write, in the write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      counted_update <= 1'b0;
      counted_cull <= 1'b0;
      pass_end <= 1'b0;
      pass_end_batch <= 1'b0;
    end else begin
      entry_write <= append;
      counted_update <= merge_update;
      counted_cull <= merge_update & cull;
      pass_end <= merge_end_pass;
      pass_end_batch <= merge_end_batch;
    end
  end

  always_ff @(posedge clk) begin
    entry_number <= free_entry;
    entry_data <= {merge_near[DEPTH_BITS-1 -: FINE_DEPTH_BITS], entry_next, merge_index};
    pass_parity <= merge_parity;
  end

  // no append beyond the last entry, checked from the first reset on
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(append && entries_taken[LIST_POINTER_BITS]));
    end
  end
`endif

endmodule
