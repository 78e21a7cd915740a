// Readout walker
// After a pass ends, the walker sends this slice's bins of the batch in ascending local address as a
// header, the lists of buckets 0 to 3 front to back and an end-of-bin record, one word or left-out
// entry per cycle. The next bin's word is fetched into the ahead register while the current bin is
// sent, and the cleared word goes back when the header leaves. The pointer chase closes in one cycle
// because the arriving entry chooses the next read, and a stall reads the same entry again. All chases
// of a readout share a budget of the pass's entry count, so a corrupt list cannot hang the walker.

module slice_readout
  import tiler_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     slice_id,
  input  logic [2:0][THRESHOLD_BITS-1:0] thresholds,
  input  logic [BIN_COORD_BITS-1:0]      width_minus_one,
  input  logic [BIN_COORD_BITS-1:0]      height_minus_one,
  input  logic                           batch_start,
  input  logic                           pass_end,
  input  logic                           pass_end_batch,
  input  logic                           pass_parity,
  input  logic [LIST_POINTER_BITS:0]     entries_taken,
  output logic                           state_read,
  output logic [7:0]                     state_read_address,
  input  logic [63:0]                    state_data0,
  input  logic [63:0]                    state_data1,
  output logic                           state_write,
  output logic [7:0]                     state_write_address,
  output logic [63:0]                    state_write_data,
  output logic                           entry_read,
  output logic [LIST_POINTER_BITS-1:0]   entry_pointer,
  input  logic [3:0][31:0]               entry_data,
  input  logic [3:0]                     entry_bank,
  output logic                           word_valid,
  output logic [31:0]                    word,
  input  logic                           word_ready,
  output logic                           busy,
  output logic                           done,
  output logic                           done_parity,
  output logic                           skipped,
  output logic                           counted_cycle
);

  localparam int LOCAL_BITS = BIN_COORD_BITS - 1;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_ENTRY,
    PHASE_END
  } phase_t;

  // pass
  phase_t                          phase;
  logic                            first_pass;
  logic                            last_pass;
  logic [LIST_POINTER_BITS:0]      budget;
  logic                            counting;
  logic                            owns_bins;
  logic [LOCAL_BITS-1:0]           last_x;
  logic [LOCAL_BITS-1:0]           last_y;
  logic                            nothing_left;
  logic                            last_transfer;

  // fetch
  logic                            fetch;
  logic                            fetch_more;
  logic                            fetch_pending;
  logic [LOCAL_BITS-1:0]           fetch_x;
  logic [LOCAL_BITS-1:0]           fetch_y;
  logic [7:0]                      fetch_address;
  logic [63:0]                     fetched_word;

  // ahead register
  logic                            ahead_valid;
  logic [7:0]                      ahead_address;
  logic [3:0][LIST_POINTER_BITS-1:0] ahead_heads;
  logic [3:0]                      ahead_empty;
  logic [3:0]                      ahead_active;
  logic [DEPTH_BITS-1:0]           ahead_bound;
  logic                            header_accept;

  // chase
  logic [3:0][LIST_POINTER_BITS-1:0] heads;
  logic [3:0]                      remaining;
  logic [1:0]                      bucket;
  logic [LIST_POINTER_BITS-1:0]    pointer;
  logic [FINE_DEPTH_BITS-1:0]      skip_bound;
  logic                            at_header;
  logic                            at_entry;
  logic [3:0]                      source_remaining;
  logic [3:0][LIST_POINTER_BITS-1:0] source_heads;
  logic [1:0]                      next_bucket;
  logic [LIST_POINTER_BITS-1:0]    next_head;
  logic                            budget_left;
  logic                            more;
  logic [31:0]                     entry;
  logic [3:0]                      tail_by_bank;
  logic [FINE_DEPTH_BITS-1:0]      entry_fine;
  logic [LIST_POINTER_BITS-1:0]    entry_next;
  logic [INDEX_BITS-1:0]           entry_index;
  logic                            skip;
  logic                            tail;
  logic                            hold;
  logic                            take_bucket;
  logic                            chase_on;

  // bins owned in the batch
  assign owns_bins = (width_minus_one >= BIN_COORD_BITS'(slice_id[0]))
                   & (height_minus_one >= BIN_COORD_BITS'(slice_id[1]));
  assign last_x = LOCAL_BITS'((width_minus_one - BIN_COORD_BITS'(slice_id[0])) >> 1);
  assign last_y = LOCAL_BITS'((height_minus_one - BIN_COORD_BITS'(slice_id[1])) >> 1);

  // fetch one bin ahead
  assign at_header = phase == PHASE_HEADER;
  assign at_entry = phase == PHASE_ENTRY;
  assign header_accept = at_header & ahead_valid & word_ready;
  assign fetch = fetch_more & ~fetch_pending & (~ahead_valid | header_accept);
  assign nothing_left = ~fetch_more & ~fetch_pending & ~ahead_valid;
  assign state_read = fetch;
  assign state_read_address = {fetch_y, fetch_x};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_more <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_x <= '0;
      fetch_y <= '0;
    end else begin
      fetch_pending <= fetch;
      if (pass_end) begin
        fetch_more <= owns_bins;
        fetch_x <= '0;
        fetch_y <= '0;
      end else if (fetch) begin
        if (fetch_x == last_x) begin
          fetch_x <= '0;
          fetch_y <= fetch_y + 1'b1;
          fetch_more <= fetch_y != last_y;
        end else begin
          fetch_x <= fetch_x + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= state_read_address;
  end

  assign fetched_word = fetch_address[0] ? state_data1 : state_data0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else if (fetch_pending) begin
      ahead_valid <= 1'b1;
    end else if (header_accept) begin
      ahead_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      ahead_address <= fetch_address;
      ahead_heads <= fetched_word[BIN_HEAD_LSB +: 4 * LIST_POINTER_BITS];
      ahead_empty <= fetched_word[BIN_EMPTY_LSB +: 4];
      ahead_bound <= fetched_word[BIN_BOUND_LSB +: DEPTH_BITS];
    end
  end

  // cleared word goes back as the header leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write <= 1'b0;
    end else begin
      state_write <= header_accept;
    end
  end

  always_ff @(posedge clk) begin
    state_write_address <= ahead_address;
    if (last_pass) begin
      state_write_data <= BIN_STATE_CLEAR;
    end else begin
      state_write_data <= {ahead_bound, 4'hF, 40'h0};
    end
  end

  // buckets that can hold a word under the bin's bound
  assign ahead_active[0] = ~ahead_empty[0];

  for (genvar k = 1; k < 4; k++) begin : g_bucket_skip
    assign ahead_active[k] = ~ahead_empty[k] & ({thresholds[k-1], 4'h0} <= ahead_bound);
  end

  // next bucket, from the bin in ahead at a header
  assign source_remaining = at_header ? ahead_active : remaining;
  assign source_heads = at_header ? ahead_heads : heads;

  always_comb begin
    if (source_remaining[0]) begin
      next_bucket = 2'd0;
    end else if (source_remaining[1]) begin
      next_bucket = 2'd1;
    end else if (source_remaining[2]) begin
      next_bucket = 2'd2;
    end else begin
      next_bucket = 2'd3;
    end
  end

  assign next_head = source_heads[next_bucket];
  assign budget_left = at_header ? (budget != '0) : (budget > (LIST_POINTER_BITS + 1)'(1));
  assign more = (|source_remaining) & budget_left;

  // Pointer chase. Each bank's next pointer is compared with the entry read before the bank
  // select, which takes the compare out of series with the select.
  always_comb begin
    entry = '0;
    for (int k = 0; k < 4; k++) begin
      entry = entry | (entry_data[k] & {32{entry_bank[k]}});
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_tail
    assign tail_by_bank[k] = entry_data[k][ENTRY_NEXT_LSB +: LIST_POINTER_BITS] == pointer;
  end

  assign entry_fine = entry[ENTRY_FINE_LSB +: FINE_DEPTH_BITS];
  assign entry_next = entry[ENTRY_NEXT_LSB +: LIST_POINTER_BITS];
  assign entry_index = entry[ENTRY_INDEX_LSB +: INDEX_BITS];
  assign skip = entry_fine > skip_bound;
  assign tail = |(tail_by_bank & entry_bank);
  assign hold = at_entry & ~word_ready;
  assign take_bucket = header_accept | (at_entry & word_ready & tail);
  assign chase_on = tail ? more : budget_left;

  // A stall holds a left-out entry as well, so the read data steers only the next address. The
  // read after a list's last entry is wasted when no bucket follows, which keeps the read enable
  // off the chase path.
  assign entry_read = at_entry | (header_accept & more);

  always_comb begin
    if (hold) begin
      entry_pointer = pointer;
    end else if (at_header || tail) begin
      entry_pointer = next_head;
    end else begin
      entry_pointer = entry_next;
    end
  end

  always_ff @(posedge clk) begin
    pointer <= entry_pointer;
    if (header_accept) begin
      heads <= ahead_heads;
      skip_bound <= ahead_bound[DEPTH_BITS-1 -: FINE_DEPTH_BITS];
    end
    if (take_bucket) begin
      bucket <= next_bucket;
      remaining <= source_remaining & ~(4'b0001 << next_bucket);
    end
  end

  // phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (pass_end) begin
            phase <= PHASE_HEADER;
          end
        end
        PHASE_HEADER: begin
          if (nothing_left) begin
            phase <= PHASE_IDLE;
          end else if (header_accept && more) begin
            phase <= PHASE_ENTRY;
          end else if (header_accept) begin
            phase <= PHASE_END;
          end
        end
        PHASE_ENTRY: begin
          if (word_ready && !chase_on) begin
            phase <= PHASE_END;
          end
        end
        default: begin
          if (word_ready) begin
            phase <= PHASE_HEADER;
          end
        end
      endcase
    end
  end

  // pass flags and budget
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pass <= 1'b0;
      last_pass <= 1'b0;
      done_parity <= 1'b0;
      budget <= '0;
    end else begin
      if (batch_start) begin
        first_pass <= 1'b1;
      end else if (done) begin
        first_pass <= 1'b0;
      end
      if (pass_end) begin
        last_pass <= pass_end_batch;
        done_parity <= pass_parity;
        budget <= entries_taken;
      end else if (at_entry && word_ready) begin
        budget <= budget - 1'b1;
      end
    end
  end

  assign busy = phase != PHASE_IDLE;
  assign done = at_header & nothing_left;

  // words
  always_comb begin
    word_valid = 1'b0;
    word = {WORD_END_OF_BIN, 30'h0};
    case (phase)
      PHASE_HEADER: begin
        word_valid = ahead_valid;
        word = {WORD_HEADER, ahead_address[LOCAL_BITS-1:0], slice_id[0], ahead_address[7:LOCAL_BITS],
                slice_id[1], first_pass, last_pass, 18'h0};
      end
      PHASE_ENTRY: begin
        word_valid = ~skip;
        word = {WORD_ENTRY, 6'h0, bucket, entry_fine, entry_index};
      end
      PHASE_END: begin
        word_valid = 1'b1;
      end
      default: begin
        word_valid = 1'b0;
      end
    endcase
  end

  // counter events
  assign last_transfer = (phase == PHASE_END) & word_ready & nothing_left;
  assign counted_cycle = counting | fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      skipped <= 1'b0;
    end else begin
      counting <= (counting | fetch) & ~last_transfer;
      skipped <= at_entry & word_ready & skip;
    end
  end

endmodule
