// Self-checking top-level testbench of Jimma-Tiler
module jimma_tiler_tb;

  import tiler_pkg::*;
  import tiler_model::*;

  localparam int RING_LATENCY = 7;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 128;
  localparam int RELEASE_EDGES = 4;
  localparam int MIRROR_EDGES = 40;
  localparam int BUSY_POLLS = 200;
  localparam int STALL_CYCLES = 40000;

  // clocks
  real core_period = 1.0667;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at an odd phase and drifts against the core clock.
  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ports
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic prim_valid = 1'b0;
  logic prim_ready;
  logic [PRIM_BITS-1:0] prim_data = '0;
  logic prim_last = 1'b0;
  logic [SLICES-1:0] tile_valid;
  logic [SLICES-1:0] tile_ready = '0;
  logic [32*SLICES-1:0] tile_data;
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_enable = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  jimma_tiler dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_last(prim_last),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure
  string test_name = "";
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s at %0t", test_name, message, $realtime);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------------------------------------------
  // Configuration as the core holds it
  // --------------------------------------------------------------------------------------------------------------

  // A transfer carries all four registers as the ring holds them. Each write decoded on the ring keeps that set
  // here until a TOP_STATUS read behind it returns busy 0; a reset that meets a pending set leaves the core's
  // configuration unknown until it is written again.
  config_t core_config = CONFIG_DEFAULT;
  bit core_known = 1'b1;
  config_t ring_view = CONFIG_DEFAULT;
  int unsigned write_sequence = 0;
  int unsigned pending_sequence [$];
  config_t pending_set [$];
  int config_frames_in_flight = 0;
  bit opening = 1'b0;

  function automatic void config_after_core_reset();
    core_config = CONFIG_DEFAULT;
    core_known = pending_sequence.size() == 0;
    pending_sequence.delete();
    pending_set.delete();
  endfunction

  function automatic void config_after_ring_reset();
    ring_view = CONFIG_DEFAULT;
    if (pending_sequence.size() > 0)
      core_known = 1'b0;
    pending_sequence.delete();
    pending_set.delete();
  endfunction

  function automatic void settle_writes(int unsigned last_write);
    while (pending_sequence.size() > 0 && pending_sequence[0] <= last_write) begin
      core_config = pending_set[0];
      core_known = 1'b1;
      void'(pending_sequence.pop_front());
      void'(pending_set.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------------------------------------------
  // Core side: reset tracking, primitive port and tile streams
  // --------------------------------------------------------------------------------------------------------------

  tiler_model model = new();

  bit judge_core = 1'b0;
  int unsigned core_cycle = 0;
  int unsigned core_epoch = 0;
  int unsigned core_since_release = 0;
  int unsigned core_release_cycle = 0;
  int unsigned last_progress = 0;
  int unsigned words_seen [SLICES] = '{default: 0};
  int unsigned primitives_accepted = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // The reset drops every batch and word in flight, so the expected streams and counters start again.
  always @(negedge core_rst_n) begin
    core_epoch++;
    model.core_reset();
    config_after_core_reset();
    if (prim_valid)
      opening = 1'b1;
  end

  // port rules in reset and during the initial clear
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_since_release = 0;
    end else begin
      if (core_since_release == 0)
        core_release_cycle = core_cycle;
      core_since_release++;
    end
    if (judge_core) begin
      if (!core_rst_n && prim_ready)
        fail("prim_ready high while core_rst_n is low");
      if (!core_rst_n && tile_valid != '0)
        fail("tile_valid high while core_rst_n is low");
      if (core_rst_n && core_since_release <= CLEAR_CYCLES && prim_ready)
        fail($sformatf("prim_ready high %0d cycles after the core reset, before the bins are cleared",
                       core_since_release));
    end
  end

  // tile streams, word by word for each raster pipe
  logic [SLICES-1:0] held_valid = '0;
  logic [31:0] held_data [SLICES];
  int unsigned held_epoch = 0;

  always @(posedge core_clk) begin
    if (judge_core) begin
      for (int k = 0; k < SLICES; k++) begin
        logic [31:0] word;
        word = tile_data[32 * k +: 32];
        if (held_valid[k] && held_epoch == core_epoch && core_rst_n) begin
          if (!tile_valid[k])
            fail($sformatf("pipe %0d dropped tile_valid before its transfer", k));
          else if (word !== held_data[k])
            fail($sformatf("pipe %0d changed tile_data from %08h to %08h before its transfer", k, held_data[k],
                           word));
        end
        if (tile_valid[k] && tile_ready[k] && core_rst_n)
          check_word(k, word);
        held_valid[k] = tile_valid[k] && !tile_ready[k] && core_rst_n;
        held_data[k] = word;
      end
      held_epoch = core_epoch;
    end
  end

  function automatic void check_word(int k, logic [31:0] word);
    logic [31:0] expected;
    if (model.stream[k].size() == 0) begin
      fail($sformatf("pipe %0d sent %08h, word %0d, where no word is expected", k, word, words_seen[k]));
      return;
    end
    expected = model.stream[k].pop_front();
    if (word !== expected)
      fail($sformatf("pipe %0d word %0d is %08h, expected %08h", k, words_seen[k], word, expected));
    words_seen[k]++;
    last_progress = core_cycle;
  endfunction

  // raster pipe readiness, percent of cycles; inputs change at the falling edge
  int ready_percent [SLICES] = '{default: 100};

  always @(negedge core_clk) begin
    for (int k = 0; k < SLICES; k++)
      tile_ready[k] = $urandom_range(99, 0) < ready_percent[k];
  end

  // --------------------------------------------------------------------------------------------------------------
  // Register ring: driver, decoder and checker
  // --------------------------------------------------------------------------------------------------------------

  class ring_frame;
    logic [15:0] flits [$];
    int gap = 1;
    bit config_write = 1'b0;
    bit done = 1'b0;
    bit dropped = 1'b0;
    bit answered = 1'b0;
    bit sampled = 1'b0;
    int unsigned poll_sequence = 0;
    logic [15:0] response = '0;
  endclass

  function automatic logic [15:0] ring_header(bit write, int node, int address);
    return {write, 3'(node), 4'(address), 8'h00};
  endfunction

  bit judge_ring = 1'b0;
  int unsigned ring_edge = 0;
  int ring_since_release = 0;

  ring_frame ring_queue [$];
  bit ring_hold = 1'b0;
  bit ring_held = 1'b0;
  // Every handle has a flag beside it, because the optimiser of Verilator 5.046 drops a null test of a handle in
  // a timed loop.
  ring_frame drive_frame = null;
  bit drive_framed = 1'b0;
  int drive_position = 0;

  task automatic ring_driver();
    ring_frame current;
    bit in_frame;
    int position;
    int idle_left;
    current = null;
    in_frame = 1'b0;
    position = 0;
    idle_left = 1;
    forever begin
      @(negedge ring_clk);
      if (!in_frame && idle_left == 0 && ring_hold) begin
        ring_held = 1'b1;
        continue;
      end
      ring_held = 1'b0;
      if (!in_frame && idle_left == 0 && ring_queue.size() > 0) begin
        if (ring_since_release > RELEASE_EDGES) begin
          current = ring_queue.pop_front();
          in_frame = 1'b1;
          position = 0;
        end
      end
      if (in_frame) begin
        ring_in_valid = 1'b1;
        ring_in_data = current.flits[position];
        drive_frame = current;
        drive_framed = 1'b1;
        drive_position = position;
        position++;
        if (position == current.flits.size()) begin
          idle_left = current.gap;
          in_frame = 1'b0;
        end
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'($urandom);
        drive_framed = 1'b0;
        if (idle_left > 0)
          idle_left--;
      end
    end
  endtask

  // Flits as the top samples them, with what must leave ring_out seven edges later.
  typedef enum int {
    FLIT_IDLE,
    FLIT_DROPPED,
    FLIT_UNCERTAIN,
    FLIT_PASS,
    FLIT_RESPONSE
  } flit_kind_t;

  bit ring_armed = 1'b0;
  int ring_position = 0;
  logic [15:0] ring_header_seen = '0;

  flit_kind_t log_kind [16];
  logic log_valid [16];
  logic [15:0] log_data [16];
  logic [15:0] log_expected [16];
  logic [15:0] log_mask [16];
  ring_frame log_frame [16];
  bit log_framed [16];
  int log_position [16];

  always @(negedge ring_rst_n)
    config_after_ring_reset();

  // Expected value of a read, and the bits of it that are known.
  function automatic void predict_read(int node, int address, output logic [15:0] value, output logic [15:0] mask);
    value = '0;
    mask = 16'hFFFF;
    if (node == 0) begin
      if (address < 4)
        value = ring_view[address];
      else if (address == REG_TOP_STATUS)
        mask = 16'hFFFE;
      else if (address < 8)
        mask = 16'h0000;
    end else begin
      if (address == REG_ENTRIES)
        mask = 16'hF800;
      else if (address < 7)
        mask = 16'h0000;
    end
  endfunction

  function automatic void decode_flit(int slot, logic valid, logic [15:0] data);
    log_valid[slot] = valid;
    log_data[slot] = data;
    log_expected[slot] = data;
    log_mask[slot] = 16'hFFFF;
    if (!ring_rst_n) begin
      log_kind[slot] = FLIT_DROPPED;
      ring_armed = 1'b0;
      ring_position = 0;
    end else if (ring_since_release <= RELEASE_EDGES) begin
      log_kind[slot] = FLIT_UNCERTAIN;
      ring_position = 0;
    end else if (!valid) begin
      log_kind[slot] = FLIT_IDLE;
      ring_armed = 1'b1;
      ring_position = 0;
    end else if (!ring_armed) begin
      log_kind[slot] = FLIT_PASS;
    end else begin
      log_kind[slot] = FLIT_PASS;
      if (ring_position == 0) begin
        ring_header_seen = data;
      end else if (ring_position == 1) begin
        int node;
        int address;
        node = int'(ring_header_seen[14:12]);
        address = int'(ring_header_seen[11:8]);
        if (ring_header_seen[15]) begin
          if (node == 0 && address < 4) begin
            ring_view[address] = data;
            write_sequence++;
            pending_sequence.push_back(write_sequence);
            pending_set.push_back(ring_view);
          end
        end else if (node <= 4) begin
          log_kind[slot] = FLIT_RESPONSE;
          predict_read(node, address, log_expected[slot], log_mask[slot]);
          if (log_framed[slot] && node == 0 && address == REG_TOP_STATUS)
            log_frame[slot].poll_sequence = write_sequence;
        end
      end
      ring_position++;
    end
  endfunction

  function automatic void check_ring_out(int slot);
    ring_frame frame;
    frame = log_frame[slot];
    case (log_kind[slot])
      FLIT_IDLE, FLIT_DROPPED: begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high where no flit can leave (%s)", log_kind[slot].name()));
      end
      FLIT_UNCERTAIN: begin
        if (ring_out_valid && !log_valid[slot])
          fail("ring_out_valid high after the ring reset without an input flit");
      end
      FLIT_PASS: begin
        if (!ring_out_valid)
          fail($sformatf("ring flit %04h lost", log_data[slot]));
        else if (ring_out_data !== log_data[slot])
          fail($sformatf("ring flit %04h changed to %04h", log_data[slot], ring_out_data));
      end
      FLIT_RESPONSE: begin
        if (!ring_out_valid)
          fail($sformatf("ring read response lost, expected %04h", log_expected[slot]));
        else if (((ring_out_data ^ log_expected[slot]) & log_mask[slot]) != 16'h0000)
          fail($sformatf("ring read returned %04h, expected %04h in bits %04h", ring_out_data, log_expected[slot],
                         log_mask[slot]));
        if (log_framed[slot]) begin
          frame.response = ring_out_data;
          frame.answered = 1'b1;
        end
      end
      default: ;
    endcase

    // frame bookkeeping at its last flit
    if (log_framed[slot]) begin
      if (log_kind[slot] == FLIT_DROPPED || log_kind[slot] == FLIT_UNCERTAIN)
        frame.dropped = 1'b1;
      if (log_position[slot] == frame.flits.size() - 1) begin
        if (frame.flits.size() >= 2 && !frame.flits[0][15] && !frame.answered)
          frame.dropped = 1'b1;
        if (frame.answered && !frame.dropped && frame.flits[0][15:8] == {1'b0, 3'd0, REG_TOP_STATUS} &&
            !frame.response[0])
          settle_writes(frame.poll_sequence);
        if (frame.config_write)
          config_frames_in_flight--;
        frame.done = 1'b1;
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    int slot;
    int out_slot;
    ring_edge++;
    if (!ring_rst_n)
      ring_since_release = 0;
    else
      ring_since_release++;

    // input side
    slot = int'(ring_edge % 16);
    log_frame[slot] = drive_frame;
    log_framed[slot] = drive_framed;
    log_position[slot] = drive_position;
    decode_flit(slot, ring_in_valid, ring_in_data);
    if (drive_framed && drive_position == drive_frame.flits.size() - 1)
      drive_frame.sampled = 1'b1;
    if (drive_framed && log_kind[slot] == FLIT_UNCERTAIN && drive_frame.config_write)
      core_known = 1'b0;

    // output side
    if (judge_ring && ring_edge > RING_LATENCY) begin
      out_slot = int'((ring_edge - RING_LATENCY) % 16);
      if (!ring_rst_n) begin
        if (ring_out_valid)
          fail("ring_out_valid high while ring_rst_n is low");
        if (log_framed[out_slot])
          check_frame_only(out_slot);
      end else begin
        check_ring_out(out_slot);
      end
    end
  end

  // frame bookkeeping for a flit whose output falls in a ring reset
  function automatic void check_frame_only(int slot);
    ring_frame frame;
    frame = log_frame[slot];
    frame.dropped = 1'b1;
    if (log_position[slot] == frame.flits.size() - 1) begin
      if (frame.config_write)
        config_frames_in_flight--;
      frame.done = 1'b1;
    end
  endfunction

  // ring accesses
  function automatic ring_frame queue_frame(logic [15:0] flits [$], int gap);
    ring_frame frame;
    frame = new();
    frame.flits = flits;
    frame.gap = gap;
    ring_queue.push_back(frame);
    return frame;
  endfunction

  function automatic ring_frame queue_write(int node, int address, logic [15:0] data, int gap = 1);
    ring_frame frame;
    logic [15:0] flits [$];
    flits.push_back(ring_header(1'b1, node, address));
    flits.push_back(data);
    frame = queue_frame(flits, gap);
    if (node == 0 && address < 4) begin
      frame.config_write = 1'b1;
      config_frames_in_flight++;
    end
    return frame;
  endfunction

  function automatic ring_frame queue_read(int node, int address, int gap = 1);
    logic [15:0] flits [$];
    flits.push_back(ring_header(1'b0, node, address));
    flits.push_back(16'($urandom));
    return queue_frame(flits, gap);
  endfunction

  task automatic wait_frame(ring_frame frame);
    while (!frame.done)
      @(posedge ring_clk);
  endtask

  task automatic wait_sampled(ring_frame frame);
    while (!frame.sampled)
      @(posedge ring_clk);
  endtask

  task automatic ring_read(int node, int address, output logic [15:0] value);
    ring_frame frame;
    forever begin
      frame = queue_read(node, address);
      wait_frame(frame);
      if (!frame.dropped)
        break;
    end
    value = frame.response;
  endtask

  // Polls TOP_STATUS until every configuration write has reached the core.
  task automatic settle_config();
    int polls;
    logic [15:0] status;
    polls = 0;
    while (config_frames_in_flight > 0 || pending_sequence.size() > 0) begin
      ring_read(0, REG_TOP_STATUS, status);
      polls++;
      if (polls > BUSY_POLLS)
        fail("TOP_STATUS busy never clears");
    end
  endtask

  task automatic wait_not_opening();
    while (opening)
      @(posedge ring_clk);
  endtask

  task automatic write_config(config_t values);
    wait_not_opening();
    for (int r = 0; r < 4; r++)
      void'(queue_write(0, r, values[r]));
    settle_config();
  endtask

  // background traffic
  int traffic_percent = 0;
  bit traffic_thresholds = 1'b0;

  task automatic ring_traffic();
    forever begin
      @(posedge ring_clk);
      if (ring_queue.size() < 2 && $urandom_range(99, 0) < traffic_percent)
        queue_random_frame();
    end
  endtask

  function automatic void queue_random_frame();
    int choice;
    int node;
    int address;
    int gap;
    logic [15:0] flits [$];
    choice = $urandom_range(99, 0);
    gap = $urandom_range(3, 0) == 0 ? $urandom_range(6, 2) : 1;
    node = $urandom_range(7, 0);
    address = $urandom_range(15, 0);
    if (choice < 45) begin
      void'(queue_read(node, address, gap));
    end else if (choice < 65) begin
      // writes that must change nothing
      if (node == 0 && address < 4)
        address = $urandom_range(15, 4);
      void'(queue_write(node, address, 16'($urandom), gap));
    end else if (choice < 75) begin
      flits.push_back(ring_header(1'($urandom), node, address));
      void'(queue_frame(flits, gap));
    end else if (choice < 88) begin
      // long frames, whose extra flits pass unchanged
      if (node == 0 && address < 4)
        node = 1 + $urandom_range(6, 0);
      flits.push_back(ring_header(1'($urandom), node, address));
      repeat ($urandom_range(4, 2))
        flits.push_back(16'($urandom));
      void'(queue_frame(flits, gap));
    end else if (choice < 94 || !traffic_thresholds || opening) begin
      void'(queue_read(0, $urandom_range(3, 0), gap));
    end else begin
      logic [15:0] threshold [3];
      threshold[0] = 16'($urandom_range(16'h7FFF, 0));
      threshold[1] = threshold[0] + 16'($urandom_range(16'h3FFF, 0));
      threshold[2] = threshold[1] + 16'($urandom_range(16'h3FFF, 0));
      for (int r = 0; r < 3; r++)
        void'(queue_write(0, r, threshold[r], 1));
    end
  endfunction

  // --------------------------------------------------------------------------------------------------------------
  // Primitive driver
  // --------------------------------------------------------------------------------------------------------------

  class batch_job;
    logic [PRIM_BITS-1:0] words [$];
    bit has_config = 1'b0;
    config_t values = CONFIG_DEFAULT;
    int gap_percent = 0;
  endclass

  function automatic logic [PRIM_BITS-1:0] random_word();
    logic [PRIM_BITS-1:0] word;
    for (int n = 0; n < PRIM_BITS / 32; n++)
      word[32 * n +: 32] = $urandom;
    return word;
  endfunction

  batch_job jobs [$];
  bit driver_busy = 1'b0;
  int unsigned batches_committed = 0;

  // job on the port, shared with the port monitor
  batch_job active_job;
  bit job_active = 1'b0;
  int active_next = 0;
  bit batch_opened = 1'b0;
  int unsigned opened_epoch = 0;
  bit transfer_seen = 1'b0;

  // Waits until the core configuration is known and settled, so the model can take it for the batch.
  task automatic open_batch(batch_job job);
    opening = 1'b1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      settle_config();
      if (!job.has_config || (core_known && core_config == job.values))
        break;
      for (int r = 0; r < 4; r++)
        if (!core_known || core_config[r] != job.values[r] || ring_view[r] != job.values[r])
          void'(queue_write(0, r, job.values[r]));
    end
    if (!core_known)
      fail("testbench error: configuration unknown at a batch start");
  endtask

  function automatic void commit_batch(batch_job job, int first);
    logic [PRIM_BITS-1:0] words [$];
    if (!core_known || pending_sequence.size() > 0 || config_frames_in_flight > 0)
      fail("testbench error: configuration not settled when a batch opens");
    for (int p = first; p < job.words.size(); p++)
      words.push_back(job.words[p]);
    model.run_batch(core_config, words);
    batches_committed++;
  endfunction

  // The transfer that opens a batch fixes its configuration; after a core reset the held primitive opens one.
  always @(posedge core_clk) begin
    if (prim_valid && prim_ready && core_rst_n) begin
      if (!job_active)
        fail("testbench error: transfer without a job");
      primitives_accepted++;
      last_progress = core_cycle;
      if (!batch_opened || opened_epoch != core_epoch) begin
        commit_batch(active_job, active_next);
        batch_opened = 1'b1;
        opened_epoch = core_epoch;
        opening = 1'b0;
      end
      transfer_seen = 1'b1;
    end
  end

  task automatic send_job(batch_job job);
    int size;
    int gap;
    size = job.words.size();
    gap = 0;
    active_job = job;
    job_active = 1'b1;
    batch_opened = 1'b0;
    active_next = 0;
    transfer_seen = 1'b0;
    @(negedge core_clk);
    while (active_next < size) begin
      if (!prim_valid) begin
        if (!batch_opened || opened_epoch != core_epoch) begin
          open_batch(job);
          @(negedge core_clk);
        end
        repeat (gap) begin
          prim_data = random_word();
          prim_last = 1'($urandom);
          @(negedge core_clk);
        end
      end
      prim_valid = 1'b1;
      prim_data = job.words[active_next];
      prim_last = active_next == size - 1;
      do
        @(negedge core_clk);
      while (!transfer_seen);
      transfer_seen = 1'b0;
      active_next++;

      // valid drops at the end, before a gap, and where a reset needs the configuration settled again
      gap = job.gap_percent > 0 && $urandom_range(99, 0) < job.gap_percent ? $urandom_range(8, 1) : 0;
      if (active_next == size || opened_epoch != core_epoch || gap > 0) begin
        prim_valid = 1'b0;
        prim_data = random_word();
        prim_last = 1'($urandom);
      end
    end
    job_active = 1'b0;
  endtask

  task automatic primitive_driver();
    forever begin
      @(negedge core_clk);
      if (jobs.size() > 0) begin
        driver_busy = 1'b1;
        send_job(jobs[0]);
        void'(jobs.pop_front());
        driver_busy = 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Primitives
  // --------------------------------------------------------------------------------------------------------------

  int unsigned next_index = 0;

  function automatic int floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && (value < 0) != (divisor < 0))
      quotient--;
    return int'(quotient);
  endfunction

  function automatic int clip(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // Edge functions of a triangle given in pixels, inside where all three are positive.
  function automatic void set_edges(prim_fields prim, int x [3], int y [3]);
    longint area;
    int vx [3];
    int vy [3];
    area = longint'(x[1] - x[0]) * (y[2] - y[0]) - longint'(y[1] - y[0]) * (x[2] - x[0]);
    vx = x;
    vy = y;
    if (area < 0) begin
      vx[1] = x[2];
      vy[1] = y[2];
      vx[2] = x[1];
      vy[2] = y[1];
    end
    for (int k = 0; k < 3; k++) begin
      int dx;
      int dy;
      dx = vx[(k + 1) % 3] - vx[k];
      dy = vy[(k + 1) % 3] - vy[k];
      prim.a[k] = EDGE_A_BITS'(-64 * dy);
      prim.b[k] = EDGE_B_BITS'(64 * dx);
      prim.c[k] = EDGE_C_BITS'(longint'(dy) * vx[k] - longint'(dx) * vy[k]);
    end
  endfunction

  // Depth plane through a centre depth with slopes in sixteenths per bin; the range comes from the vertices.
  function automatic void set_depth(prim_fields prim, int x [3], int y [3], int centre, int slope_i, int slope_j);
    longint z0;
    longint low;
    longint high;
    int centre_i;
    int centre_j;
    centre_i = floor_div(x[0] + x[1] + x[2], 192);
    centre_j = floor_div(y[0] + y[1] + y[2], 192);
    z0 = longint'(centre) * 16 - longint'(slope_i) * centre_i - longint'(slope_j) * centre_j;
    prim.z0 = PLANE_Z0_BITS'(z0);
    prim.dzi = PLANE_DZ_BITS'(slope_i);
    prim.dzj = PLANE_DZ_BITS'(slope_j);
    low = 64'h7FFF_FFFF_FFFF;
    high = -64'h7FFF_FFFF_FFFF;
    for (int v = 0; v < 3; v++) begin
      longint scaled;
      scaled = z0 * 64 + longint'(slope_i) * x[v] + longint'(slope_j) * y[v];
      if (scaled < low)
        low = scaled;
      if (scaled > high)
        high = scaled;
    end
    prim.zmin = DEPTH_BITS'(clip(floor_div(low, 1024), 0, 20'hFFFFF));
    prim.zmax = DEPTH_BITS'(clip(-floor_div(-high, 1024), 0, 20'hFFFFF));
  endfunction

  function automatic void set_bounds_from_vertices(prim_fields prim, int x [3], int y [3]);
    int low_x;
    int high_x;
    int low_y;
    int high_y;
    low_x = x[0];
    high_x = x[0];
    low_y = y[0];
    high_y = y[0];
    for (int v = 1; v < 3; v++) begin
      low_x = x[v] < low_x ? x[v] : low_x;
      high_x = x[v] > high_x ? x[v] : high_x;
      low_y = y[v] < low_y ? y[v] : low_y;
      high_y = y[v] > high_y ? y[v] : high_y;
    end
    prim.xmin = 5'(clip(floor_div(low_x, 64), 0, 31));
    prim.xmax = 5'(clip(floor_div(high_x, 64), 0, 31));
    prim.ymin = 5'(clip(floor_div(low_y, 64), 0, 31));
    prim.ymax = 5'(clip(floor_div(high_y, 64), 0, 31));
  endfunction

  function automatic prim_fields triangle(int x [3], int y [3], int depth, int slope_i, int slope_j);
    prim_fields prim;
    prim = new();
    set_edges(prim, x, y);
    set_depth(prim, x, y, depth, slope_i, slope_j);
    set_bounds_from_vertices(prim, x, y);
    prim.index = 16'(next_index);
    next_index++;
    return prim;
  endfunction

  // A large right triangle whose bounds are clipped to the bins x0..x1, y0..y1. A negative overshoot lets the
  // long edge cut the far corner bin, which is then touched but not covered.
  function automatic prim_fields covering(int x0, int x1, int y0, int y1, int depth, int overshoot);
    int corner_x;
    int corner_y;
    int far_x;
    int far_y;
    int x [3];
    int y [3];
    bit mirror_x;
    bit mirror_y;
    prim_fields prim;
    mirror_x = 1'($urandom);
    mirror_y = 1'($urandom);
    corner_x = mirror_x ? 64 * (x1 + 1) + $urandom_range(40, 1) : 64 * x0 - $urandom_range(40, 1);
    corner_y = mirror_y ? 64 * (y1 + 1) + $urandom_range(40, 1) : 64 * y0 - $urandom_range(40, 1);
    far_x = mirror_x ? 64 * x0 : 64 * (x1 + 1);
    far_y = mirror_y ? 64 * y0 : 64 * (y1 + 1);
    x[0] = corner_x;
    y[0] = corner_y;
    x[1] = corner_x + 2 * (far_x - corner_x) + (mirror_x ? -overshoot : overshoot);
    y[1] = corner_y;
    x[2] = corner_x;
    y[2] = corner_y + 2 * (far_y - corner_y) + (mirror_y ? -overshoot : overshoot);
    prim = triangle(x, y, depth, $urandom_range(128, 0) - 64, $urandom_range(128, 0) - 64);
    prim.xmin = 5'(x0);
    prim.xmax = 5'(x1);
    prim.ymin = 5'(y0);
    prim.ymax = 5'(y1);
    return prim;
  endfunction

  // A flat square that fully covers its bins, for directed depth cases.
  function automatic prim_fields flat(int x0, int x1, int y0, int y1, int depth);
    prim_fields prim;
    prim = new();
    prim.a[0] = 1;
    prim.b[0] = 0;
    prim.c[0] = -x0;
    prim.a[1] = 0;
    prim.b[1] = 1;
    prim.c[1] = -y0;
    prim.a[2] = -1;
    prim.b[2] = -1;
    prim.c[2] = x1 + y1 + 2;
    prim.z0 = PLANE_Z0_BITS'(depth * 16);
    prim.dzi = 0;
    prim.dzj = 0;
    prim.zmin = DEPTH_BITS'(depth);
    prim.zmax = DEPTH_BITS'(depth);
    prim.xmin = 5'(x0);
    prim.xmax = 5'(x1);
    prim.ymin = 5'(y0);
    prim.ymax = 5'(y1);
    prim.index = 16'(next_index);
    next_index++;
    return prim;
  endfunction

  // A flat primitive on bin (x0, y0) whose three edges all pass through the bin's lower corner with random
  // positive slopes, so it covers the bin with no margin at that corner. Clearing any set bit of a, b or c
  // takes the corner outside when x0 and y0 are at least 1.
  function automatic prim_fields corner_primitive(int x0, int y0, int depth);
    prim_fields prim;
    prim = flat(x0, x0, y0, y0, depth);
    for (int k = 0; k < 3; k++) begin
      longint slope_i;
      longint slope_j;
      slope_i = $urandom_range(21'h1FFFFF, 1);
      slope_j = $urandom_range(21'h1FFFFF, 1);
      prim.a[k] = EDGE_A_BITS'(slope_i);
      prim.b[k] = EDGE_B_BITS'(slope_j);
      prim.c[k] = EDGE_C_BITS'(-(slope_i * x0 + slope_j * y0));
    end
    return prim;
  endfunction

  // Random triangle of a random size class around a point of the batch.
  function automatic prim_fields random_triangle(int width, int height);
    int size;
    int centre_x;
    int centre_y;
    int x [3];
    int y [3];
    int slope;
    prim_fields prim;
    case ($urandom_range(9, 0))
      0, 1, 2: size = 40;
      3, 4, 5: size = 150;
      6, 7: size = 400;
      default: size = 1400;
    endcase
    centre_x = $urandom_range(64 * width, 0);
    centre_y = $urandom_range(64 * height, 0);
    for (int v = 0; v < 3; v++) begin
      x[v] = centre_x + $urandom_range(2 * size, 0) - size;
      y[v] = centre_y + $urandom_range(2 * size, 0) - size;
    end
    slope = $urandom_range(3, 0) == 0 ? 4096 : 256;
    prim = triangle(x, y, $urandom_range(20'hFFFFF, 0), $urandom_range(2 * slope, 0) - slope,
                    $urandom_range(2 * slope, 0) - slope);

    // Edges in units up to 64 times coarser on some primitives. The pixel form leaves the low six bits of
    // every a and b at zero, and the setup slots must be seen to hold those bits too.
    if ($urandom_range(2, 0) == 0) begin
      int shift;
      shift = $urandom_range(6, 1);
      for (int k = 0; k < 3; k++) begin
        prim.a[k] = prim.a[k] >>> shift;
        prim.b[k] = prim.b[k] >>> shift;
        prim.c[k] = prim.c[k] >>> shift;
      end
    end

    // narrowed bounds and range, so edge tests pass outside them and depths clamp
    if ($urandom_range(3, 0) == 0 && prim.xmin < prim.xmax)
      prim.xmin = prim.xmin + 5'($urandom_range(1, 0));
    if ($urandom_range(3, 0) == 0 && prim.ymin < prim.ymax)
      prim.ymax = prim.ymax - 5'($urandom_range(1, 0));
    if ($urandom_range(4, 0) == 0) begin
      logic [DEPTH_BITS-1:0] middle;
      middle = DEPTH_BITS'((int'(prim.zmin) + int'(prim.zmax)) / 2);
      if ($urandom_range(1, 0) == 0)
        prim.zmin = middle;
      else
        prim.zmax = middle;
    end
    return prim;
  endfunction

  function automatic logic [15:0] batch_size(int width, int height);
    return {6'd0, 5'(height - 1), 5'(width - 1)};
  endfunction

  function automatic config_t make_config(int width, int height, int t0, int t1, int t2);
    config_t values;
    values[REG_THRESHOLD0] = 16'(t0);
    values[REG_THRESHOLD1] = 16'(t1);
    values[REG_THRESHOLD2] = 16'(t2);
    values[REG_BATCH_SIZE] = batch_size(width, height);
    return values;
  endfunction

  function automatic config_t random_config(int width, int height);
    int t0;
    int t1;
    int t2;
    t0 = $urandom_range(16'h6000, 0);
    t1 = t0 + $urandom_range(16'h4000, 0);
    t2 = t1 + $urandom_range(16'h4000, 0);
    return make_config(width, height, t0, t1, t2);
  endfunction

  function automatic batch_job new_job(config_t values, bit has_config, int gap_percent);
    batch_job job;
    job = new();
    job.values = values;
    job.has_config = has_config;
    job.gap_percent = gap_percent;
    return job;
  endfunction

  function automatic batch_job random_job(int primitives, int gap_percent);
    batch_job job;
    int width;
    int height;
    case ($urandom_range(5, 0))
      0: begin
        width = 1;
        height = 1;
      end
      1: begin
        width = 2 * $urandom_range(4, 0) + 1;
        height = 2 * $urandom_range(4, 0) + 1;
      end
      2: begin
        width = $urandom_range(32, 1);
        height = $urandom_range(3, 1);
      end
      default: begin
        width = $urandom_range(12, 1);
        height = $urandom_range(12, 1);
      end
    endcase
    job = new_job(random_config(width, height), 1'b1, gap_percent);
    repeat (primitives)
      job.words.push_back(random_triangle(width, height).pack());
    return job;
  endfunction

  // --------------------------------------------------------------------------------------------------------------
  // Sequencing and quiescent checks
  // --------------------------------------------------------------------------------------------------------------

  function automatic bit streams_empty();
    for (int k = 0; k < SLICES; k++)
      if (model.stream[k].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_jobs_sent();
    while (jobs.size() > 0 || driver_busy)
      @(posedge core_clk);
  endtask

  task automatic wait_idle();
    wait_jobs_sent();
    while (!streams_empty())
      @(posedge core_clk);
  endtask

  task automatic run_job(batch_job job);
    jobs.push_back(job);
    wait_idle();
  endtask

  function automatic logic [15:0] wrap(int unsigned value);
    return 16'(value);
  endfunction

  // Reads every counter at a quiescent point and holds it to the model.
  task automatic check_counters();
    logic [15:0] value;
    int unsigned elapsed;
    wait_idle();
    repeat (MIRROR_EDGES) @(posedge ring_clk);
    elapsed = core_cycle - core_release_cycle;

    ring_read(0, REG_BATCHES, value);
    if (value != wrap(model.top_batches))
      fail($sformatf("BATCHES %0d, expected %0d", value, wrap(model.top_batches)));
    ring_read(0, REG_UPDATES, value);
    if (value != wrap(model.top_updates))
      fail($sformatf("node 0 UPDATES %0d, expected %0d", value, wrap(model.top_updates)));
    ring_read(0, REG_BINNING_CYCLES, value);
    if (elapsed < 65536 && (value < model.binning_cycles_min || value > elapsed))
      fail($sformatf("BINNING_CYCLES %0d outside %0d to %0d", value, model.binning_cycles_min, elapsed));
    if (config_frames_in_flight == 0 && pending_sequence.size() == 0) begin
      ring_read(0, REG_TOP_STATUS, value);
      if (value != 16'h0000)
        fail($sformatf("TOP_STATUS %04h with no write outstanding", value));
    end

    for (int s = 0; s < SLICES; s++) begin
      ring_read(s + 1, REG_ENTRIES, value);
      if (value != wrap(model.last_pass_entries[s]) && value != 16'h0000)
        fail($sformatf("slice %0d ENTRIES %0d, expected %0d or 0", s, value, model.last_pass_entries[s]));
      ring_read(s + 1, REG_PASSES, value);
      if (value != wrap(model.slice_passes[s]))
        fail($sformatf("slice %0d PASSES %0d, expected %0d", s, value, wrap(model.slice_passes[s])));
      ring_read(s + 1, REG_SLICE_UPDATES, value);
      if (value != wrap(model.slice_updates[s]))
        fail($sformatf("slice %0d UPDATES %0d, expected %0d", s, value, wrap(model.slice_updates[s])));
      ring_read(s + 1, REG_CULLED, value);
      if (value != wrap(model.slice_culled[s]))
        fail($sformatf("slice %0d CULLED %0d, expected %0d", s, value, wrap(model.slice_culled[s])));
      ring_read(s + 1, REG_SKIPPED, value);
      if (value != wrap(model.slice_skipped[s]))
        fail($sformatf("slice %0d SKIPPED %0d, expected %0d", s, value, wrap(model.slice_skipped[s])));
      ring_read(s + 1, REG_WORDS, value);
      if (value != wrap(model.slice_words[s]))
        fail($sformatf("slice %0d WORDS %0d, expected %0d", s, value, wrap(model.slice_words[s])));
      ring_read(s + 1, REG_READOUT_CYCLES, value);
      if (elapsed < 65536 && (value < model.readout_cycles_min[s] || value > elapsed))
        fail($sformatf("slice %0d READOUT_CYCLES %0d outside %0d to %0d", s, value, model.readout_cycles_min[s],
                       elapsed));
    end
  endtask

  task automatic check_ring_config();
    logic [15:0] value;
    for (int r = 0; r < 4; r++) begin
      ring_read(0, r, value);
      if (value != ring_view[r])
        fail($sformatf("configuration register %0d reads %04h, expected %04h", r, value, ring_view[r]));
    end
  endtask

  // Core reset of the minimum length, asserted at a fraction of a cycle after an edge.
  task automatic pulse_core_reset(real fraction);
    @(posedge core_clk);
    #(fraction * core_period);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
  endtask

  // Ring reset of the minimum length; the driver keeps sending, so frames are cut anywhere.
  task automatic pulse_ring_reset(real fraction);
    @(posedge ring_clk);
    #(fraction * 10.0);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(4.0);
    ring_rst_n = 1'b1;
  endtask

  // Takes the ring inputs from the driver at a frame boundary.
  task automatic hold_ring();
    ring_hold = 1'b1;
    while (!ring_held)
      @(posedge ring_clk);
  endtask

  task automatic release_ring();
    ring_hold = 1'b0;
  endtask

  // One flit, sampled at the next rising edge.
  task automatic drive_flit(logic valid, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
    drive_framed = 1'b0;
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------------------------------------------

  // Sustained workload: large triangles clipped to regions of whole windows at varied depths.
  task automatic test_workload();
    logic [15:0] updates_before;
    logic [15:0] binning_before;
    logic [15:0] words_before [SLICES];
    logic [15:0] skipped_before [SLICES];
    logic [15:0] readout_before [SLICES];
    logic [15:0] value;
    int unsigned start_cycle;
    real appends;
    real readout;
    config_t values;

    values = make_config(32, 32, 16'h3000, 16'h6000, 16'hA000);
    write_config(values);

    ring_read(0, REG_UPDATES, updates_before);
    ring_read(0, REG_BINNING_CYCLES, binning_before);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(s + 1, REG_WORDS, words_before[s]);
      ring_read(s + 1, REG_SKIPPED, skipped_before[s]);
      ring_read(s + 1, REG_READOUT_CYCLES, readout_before[s]);
    end

    start_cycle = core_cycle;
    for (int b = 0; b < 2; b++) begin
      batch_job job;
      job = new_job(values, 1'b1, 0);
      for (int p = 0; p < 420; p++) begin
        int width;
        int height;
        int x0;
        int y0;
        width = 2 * $urandom_range(4, 1);
        height = width == 2 ? 2 * $urandom_range(4, 3) : 2 * $urandom_range(3, width == 4 ? 2 : 1);
        x0 = $urandom_range(32 - width, 0);
        y0 = $urandom_range(32 - height, 0);
        job.words.push_back(covering(x0, x0 + width - 1, y0, y0 + height - 1,
                                     $urandom_range(20'hF0000, 20'h10000), $urandom_range(60, 0) - 30).pack());
      end
      jobs.push_back(job);
    end
    wait_idle();
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    check_counters();

    ring_read(0, REG_UPDATES, value);
    appends = real'(16'(value - updates_before));
    ring_read(0, REG_BINNING_CYCLES, value);
    appends = appends / real'(16'(value - binning_before));
    readout = 2.0;
    for (int s = 0; s < SLICES; s++) begin
      real work;
      real cycles;
      ring_read(s + 1, REG_WORDS, value);
      work = real'(16'(value - words_before[s]));
      ring_read(s + 1, REG_SKIPPED, value);
      work += real'(16'(value - skipped_before[s]));
      ring_read(s + 1, REG_READOUT_CYCLES, value);
      cycles = real'(16'(value - readout_before[s]));
      if (work / cycles < readout)
        readout = work / cycles;
    end
    begin
      int unsigned culled;
      int unsigned skipped;
      culled = 0;
      skipped = 0;
      for (int s = 0; s < SLICES; s++) begin
        culled += model.slice_culled[s];
        skipped += model.slice_skipped[s];
      end
      $display("workload: %0d updates, %0d culled, %0d appended, %0d skipped in readout, %0d passes",
               model.top_updates, culled, model.top_updates - culled, skipped, model.slice_passes[0] - 1);
    end
    $display("FIGURE appends_per_cycle %0.3f", appends);
    $display("FIGURE readout_per_cycle %0.3f", readout);
  endtask

  // Random batches with culling, sizes down to 1 x 1, odd bounds, stalls and ring traffic.
  task automatic test_random();
    traffic_percent = 30;
    traffic_thresholds = 1'b1;
    for (int b = 0; b < 14; b++) begin
      batch_job job;
      job = random_job($urandom_range(120, 1), $urandom_range(30, 0));
      for (int k = 0; k < SLICES; k++)
        ready_percent[k] = $urandom_range(2, 0) == 0 ? 100 : $urandom_range(100, 20);
      jobs.push_back(job);
      if (b % 5 == 4)
        check_counters();
    end
    wait_idle();
    traffic_thresholds = 1'b0;
  endtask

  // Several passes per batch: the cut, the header bits, the bound kept across passes and reset after the batch.
  task automatic test_passes();
    batch_job job;
    config_t values;

    // 2 x 2 batch, one window per primitive, three passes; depths fall and then rise behind the bound
    values = make_config(2, 2, 16'h2000, 16'h4000, 16'h8000);
    job = new_job(values, 1'b1, 0);
    for (int p = 0; p < 2300; p++) begin
      int depth;
      depth = p < 1500 ? 20'hC0000 - 200 * p : 20'h50000 + 37 * p;
      job.words.push_back(flat(0, 1, 0, 1, depth).pack());
    end
    jobs.push_back(job);

    // the next batch lies behind every bound of the last one
    job = new_job(values, 1'b1, 0);
    for (int p = 0; p < 6; p++)
      job.words.push_back(flat(0, 1, 0, 1, 20'hE0000 + p).pack());
    jobs.push_back(job);
    check_counters();

    // 960 + 20 updates per slice, then the cut falls inside the last primitive of 8 x 8 windows
    values = make_config(16, 16, 16'h2000, 16'h4000, 16'h8000);
    job = new_job(values, 1'b1, 0);
    for (int p = 0; p < 15; p++)
      job.words.push_back(covering(0, 15, 0, 15, $urandom_range(20'hFFFFF, 0), 20).pack());
    for (int p = 0; p < 10; p++)
      job.words.push_back(covering(4, 5, 2, 5, $urandom_range(20'hFFFFF, 0), 20).pack());
    job.words.push_back(covering(0, 15, 0, 15, 20'h00100, 20).pack());
    jobs.push_back(job);

    // the last primitive touches nothing: outside the batch, then rejected by an edge
    values = make_config(3, 5, 16'h2000, 16'h4000, 16'h8000);
    job = new_job(values, 1'b1, 0);
    for (int p = 0; p < 700; p++)
      job.words.push_back(flat(0, 2, 0, 4, 20'h90000 - p).pack());
    job.words.push_back(flat(10, 12, 10, 12, 20'h00010).pack());
    jobs.push_back(job);
    job = new_job(values, 1'b1, 0);
    job.words.push_back(flat(0, 2, 0, 4, 20'h30000).pack());
    begin
      prim_fields prim;
      prim = flat(0, 2, 0, 4, 20'h10000);
      prim.c[2] = -5;
      job.words.push_back(prim.pack());
    end
    jobs.push_back(job);

    // a batch of one primitive that touches nothing
    job = new_job(values, 1'b1, 0);
    begin
      prim_fields prim;
      prim = flat(1, 2, 1, 3, 20'h10000);
      prim.c[0] = -40;
      job.words.push_back(prim.pack());
    end
    jobs.push_back(job);
    check_counters();

    short_batches();
    binning_span();
  endtask

  // Batches of one flat primitive each, until BATCHES has passed 1,024. Every window of such a primitive is
  // touched and the walker takes one window per cycle, so BINNING_CYCLES must grow by exactly the windows
  // sent. A primitive outside the batch sends nothing and adds nothing.
  task automatic short_batches();
    config_t values;
    logic [15:0] binning_before;
    logic [15:0] value;
    int unsigned windows_before;
    int unsigned windows;

    values = make_config(4, 4, 16'h2000, 16'h4000, 16'h8000);
    write_config(values);
    wait_idle();
    repeat (MIRROR_EDGES) @(posedge ring_clk);
    ring_read(0, REG_BINNING_CYCLES, binning_before);
    windows_before = model.binning_cycles_min;

    while (batches_committed + jobs.size() < 1030) begin
      batch_job job;
      int x0;
      int x1;
      int y0;
      job = new_job(values, 1'b0, 0);
      x0 = $urandom_range(3, 0);
      x1 = $urandom_range(3, x0);
      y0 = $urandom_range(3, 0);
      if ($urandom_range(19, 0) == 0) begin
        x0 += 4;
        x1 += 4;
      end
      job.words.push_back(flat(x0, x1, y0, $urandom_range(3, y0), $urandom_range(20'hFFFFF, 0)).pack());
      jobs.push_back(job);
    end
    wait_idle();
    repeat (MIRROR_EDGES) @(posedge ring_clk);

    ring_read(0, REG_BINNING_CYCLES, value);
    windows = model.binning_cycles_min - windows_before;
    if (16'(value - binning_before) != 16'(windows))
      fail($sformatf("BINNING_CYCLES grew by %0d over batches of one primitive, expected %0d windows",
                     16'(value - binning_before), windows));
    check_counters();
  endtask

  // BINNING_CYCLES counts from a pass's first update to its last, both counted, whatever the windows around
  // them hold. A flat primitive over the whole grid in a 4 x 4 batch has its updates in windows 0, 1, 16 and 17
  // of its 256: 18 cycles. In a 2 x 2 batch the same primitive has its one update in its first window, and a
  // primitive of one window behind it brings the last update 256 windows later: 257 cycles.
  task automatic binning_span();
    int unsigned expected [2];
    expected[0] = 18;
    expected[1] = 257;
    for (int round = 0; round < 2; round++) begin
      config_t values;
      batch_job job;
      logic [15:0] value_before;
      logic [15:0] value;
      values = make_config(4 >> round, 4 >> round, 16'h2000, 16'h4000, 16'h8000);
      job = new_job(values, 1'b1, 0);
      job.words.push_back(flat(0, 31, 0, 31, 20'h01000).pack());
      if (round == 1)
        job.words.push_back(flat(0, 1, 0, 1, 20'h00800).pack());
      wait_idle();
      repeat (MIRROR_EDGES) @(posedge ring_clk);
      ring_read(0, REG_BINNING_CYCLES, value_before);
      run_job(job);
      repeat (MIRROR_EDGES) @(posedge ring_clk);
      ring_read(0, REG_BINNING_CYCLES, value);
      if (16'(value - value_before) != 16'(expected[round]))
        fail($sformatf("BINNING_CYCLES grew by %0d over a pass whose first and last updates span %0d windows",
                       16'(value - value_before), expected[round]));
    end
    check_counters();
  endtask

  // Back-pressure on one raster pipe, then on all of them.
  task automatic test_backpressure();
    for (int round = 0; round < 6; round++) begin
      batch_job job;
      int stalled;
      stalled = round % SLICES;
      for (int k = 0; k < SLICES; k++)
        ready_percent[k] = round < 4 ? (k == stalled ? 5 : 100) : $urandom_range(60, 3);
      job = random_job($urandom_range(80, 30), 10);
      job.values[REG_BATCH_SIZE] = batch_size($urandom_range(10, 5), $urandom_range(9, 4));
      jobs.push_back(job);
    end
    wait_idle();

    // one pipe stopped for a long stretch while the others run
    for (int k = 0; k < SLICES; k++)
      ready_percent[k] = 100;
    ready_percent[2] = 0;
    jobs.push_back(random_job(60, 0));
    repeat (3000) @(posedge core_clk);
    ready_percent[2] = 50;
    wait_idle();
    for (int k = 0; k < SLICES; k++)
      ready_percent[k] = 100;
    check_counters();
  endtask

  // Ring traffic against every node during binning and readout, and configuration writes at every phase.
  task automatic test_ring();
    logic [15:0] value;
    config_t values;

    traffic_percent = 100;
    for (int b = 0; b < 4; b++) begin
      jobs.push_back(random_job($urandom_range(100, 40), 5));
      for (int k = 0; k < SLICES; k++)
        ready_percent[k] = $urandom_range(100, 40);
    end
    wait_idle();
    traffic_percent = 0;

    // read then write to the same and to other nodes, back to back
    for (int node = 0; node < 8; node++) begin
      for (int other = 0; other < 8; other++) begin
        void'(queue_read(node, $urandom_range(15, 0), 1));
        void'(queue_write(other, 4 + $urandom_range(11, 0), 16'($urandom), 1));
      end
    end

    // unmapped registers and nodes above 4
    for (int address = 0; address < 16; address++) begin
      void'(queue_read(0, address, 1));
      void'(queue_read(1 + address % 4, address, 1));
      void'(queue_read(5 + address % 3, address, 1));
      void'(queue_write(5 + address % 3, address % 4, 16'($urandom), 1));
    end
    check_ring_config();

    // a second write at every phase of the first one's transfer, during a batch
    jobs.push_back(random_job(200, 20));
    for (int phase = 0; phase < 12; phase++) begin
      logic [15:0] first_value;
      logic [15:0] second_value;
      int address;
      wait_not_opening();
      address = phase % 4;
      first_value = address == REG_BATCH_SIZE ? batch_size($urandom_range(8, 1), $urandom_range(8, 1)) :
                    16'($urandom_range(16'hFFFF, 0));
      second_value = address == REG_BATCH_SIZE ? batch_size($urandom_range(8, 1), $urandom_range(8, 1)) :
                     16'($urandom_range(16'hFFFF, 0));
      void'(queue_write(0, address, first_value, phase + 1));
      if (phase % 3 == 2)
        void'(queue_write(0, (address + 1) % 3, 16'($urandom_range(16'hFFFF, 0)), 1));
      void'(queue_write(0, address, second_value, 1));
      ring_read(0, address, value);
      if (value != second_value)
        fail($sformatf("register %0d reads %04h after writing %04h", address, value, second_value));
      settle_config();
    end
    wait_idle();

    // the batch after takes the last value of each register
    values = make_config(7, 5, 16'h1000, 16'h2000, 16'h3000);
    wait_not_opening();
    for (int r = 0; r < 4; r++)
      void'(queue_write(0, r, values[r], 1));
    for (int r = 0; r < 4; r++)
      void'(queue_write(0, r, values[r] + 16'(r == REG_BATCH_SIZE ? 0 : 16'h0100), 1));
    settle_config();
    begin
      batch_job job;
      job = new_job(values, 1'b0, 0);
      repeat (30)
        job.words.push_back(random_triangle(7, 5).pack());
      traffic_percent = 100;
      run_job(job);
      traffic_percent = 0;
    end
    check_counters();
  endtask

  // Core reset alone: mid-binning with prim_valid held, at several offsets in a cycle, and during readout.
  task automatic test_core_reset();
    real fractions [5] = '{0.08, 0.3, 0.5, 0.72, 0.93};
    config_t values;

    traffic_percent = 60;
    values = make_config(9, 7, 16'h2000, 16'h5000, 16'h9000);
    for (int round = 0; round < 5; round++) begin
      batch_job job;
      int unsigned base;

      // a long batch, reset while primitives are being accepted
      job = new_job(values, 1'b1, 0);
      for (int p = 0; p < 400; p++)
        job.words.push_back(random_triangle(9, 7).pack());
      base = primitives_accepted;
      jobs.push_back(job);
      do
        @(negedge core_clk);
      while (primitives_accepted < base + 30 + 7 * round || !prim_ready || !prim_valid);
      pulse_core_reset(fractions[round]);

      // the rest of the batch goes in as a new batch at the reset configuration, then the set is written again
      wait_idle();
      check_counters();
    end

    // reset during readout, with one pipe slow so words are in flight
    ready_percent[1] = 30;
    begin
      batch_job job;
      int unsigned base;
      job = new_job(values, 1'b1, 0);
      for (int p = 0; p < 300; p++)
        job.words.push_back(random_triangle(9, 7).pack());
      jobs.push_back(job);
      wait_jobs_sent();
      base = words_seen[0];
      while (words_seen[0] < base + 50)
        @(posedge core_clk);
      pulse_core_reset(0.5);
    end
    ready_percent[1] = 100;
    wait_idle();
    write_config(values);

    // the first batch after the reset must be exact
    begin
      batch_job job;
      job = new_job(values, 1'b1, 0);
      repeat (80)
        job.words.push_back(random_triangle(9, 7).pack());
      run_job(job);
    end
    check_ring_config();
    check_counters();
    traffic_percent = 0;
  endtask

  // Ring reset alone: mid-traffic, between a write's header and its data, and with a frame across its release.
  task automatic test_ring_reset();
    config_t values;
    config_t kept;
    batch_job job;

    // the core keeps its configuration through a ring reset
    kept = make_config(6, 9, 16'h1800, 16'h3000, 16'h7000);
    write_config(kept);
    traffic_percent = 100;
    job = new_job(kept, 1'b0, 10);
    repeat (150)
      job.words.push_back(random_triangle(6, 9).pack());
    jobs.push_back(job);
    repeat (200) @(posedge core_clk);
    pulse_ring_reset(0.3);
    repeat (300) @(posedge core_clk);
    pulse_ring_reset(0.77);
    wait_idle();
    traffic_percent = 0;
    check_ring_config();
    job = new_job(kept, 1'b0, 0);
    repeat (40)
      job.words.push_back(random_triangle(6, 9).pack());
    run_job(job);

    // reset between the header and the data flit of a configuration write; a read starts right after release
    for (int variant = 0; variant < 3; variant++) begin
      traffic_percent = 50;
      job = random_job(60, 10);
      job.has_config = 1'b0;
      jobs.push_back(job);
      repeat (150) @(posedge core_clk);
      hold_ring();
      drive_flit(1'b1, ring_header(1'b1, 0, variant));
      @(posedge ring_clk);
      #(2.0 + variant);
      ring_rst_n = 1'b0;
      drive_flit(1'b1, 16'h0001);
      repeat (RESET_CYCLES - 1) begin
        if (variant == 2)
          drive_flit(1'b1, $urandom_range(1, 0) ? ring_header(1'b1, 0, $urandom_range(3, 0)) : 16'h0002);
        else
          drive_flit(1'($urandom), 16'($urandom));
      end
      @(posedge ring_clk);
      #(2.0);
      ring_rst_n = 1'b1;

      // a read in the first cycle, or a frame that runs on across the release
      drive_flit(1'b1, ring_header(variant == 2, 0, REG_THRESHOLD0));
      if (variant == 2) begin
        for (int n = 0; n < 10; n++)
          drive_flit(1'b1, n % 2 == 0 ? 16'h0003 : ring_header(1'b1, 0, n % 4));
      end else begin
        drive_flit(1'b1, 16'($urandom));
      end
      repeat (8)
        drive_flit(1'b0, 16'($urandom));
      release_ring();
      traffic_percent = 0;
      check_ring_config();
      wait_idle();
    end

    // the core still holds its own set, which a batch shows
    job = new_job(kept, 1'b0, 0);
    repeat (40)
      job.words.push_back(random_triangle(6, 9).pack());
    run_job(job);
    values = make_config(5, 3, 16'h0800, 16'h1000, 16'h1800);
    write_config(values);
    job = new_job(values, 1'b0, 0);
    repeat (40)
      job.words.push_back(random_triangle(5, 3).pack());
    run_job(job);
    check_ring_config();
    check_counters();
  endtask

  // Resets in each cycle of a configuration transfer, and both resets together.
  task automatic test_handshake_reset();
    config_t values;
    config_t next_values;
    ring_frame frame;
    batch_job job;

    values = make_config(4, 3, 16'h1000, 16'h3000, 16'h6000);
    write_config(values);
    for (int step = 0; step < 54; step++) begin
      int which;
      which = step < 40 ? 0 : step < 48 ? 1 : 2;
      next_values = random_config($urandom_range(6, 1), $urandom_range(6, 1));

      // the write whose transfer is cut
      frame = queue_write(0, step % 4, next_values[step % 4], 1);
      wait_sampled(frame);
      if (which == 0) begin
        repeat (step / 5) @(posedge ring_clk);
        repeat (step % 5) @(posedge core_clk);
        pulse_core_reset(0.5);
      end else if (which == 1) begin
        repeat (step - 40) @(posedge ring_clk);
        pulse_ring_reset(0.5);
      end else begin
        repeat (step - 48) @(posedge ring_clk);
        #(0.37);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(2.0);
        if (step % 2 == 0)
          core_rst_n = 1'b1;
        else
          ring_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end

      // write the set again, then a small batch shows it
      write_config(next_values);
      job = new_job(next_values, 1'b0, 0);
      repeat (6)
        job.words.push_back(random_triangle(6, 6).pack());
      run_job(job);
      if (step % 6 == 5)
        check_counters();
    end

    // both resets together in mid-traffic, prim_valid held through the release
    traffic_percent = 100;
    job = new_job(values, 1'b1, 0);
    repeat (300)
      job.words.push_back(random_triangle(4, 3).pack());
    jobs.push_back(job);
    do
      @(negedge core_clk);
    while (primitives_accepted < 20 || !prim_ready || !prim_valid);
    @(posedge ring_clk);
    #(1.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(2.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_idle();
    traffic_percent = 0;
    check_ring_config();
    check_counters();
  endtask

  // Configuration between batches: bounds do not leak, thresholds change, and a buffered batch keeps its own set.
  task automatic test_config();
    config_t first_values;
    config_t second_values;
    batch_job job;

    // a full-screen occluder at 0x08000, then a batch at 0x20000 with other thresholds
    first_values = make_config(8, 6, 16'h1000, 16'h2000, 16'h3000);
    second_values = make_config(8, 6, 16'h0100, 16'h1800, 16'h2400);
    job = new_job(first_values, 1'b1, 0);
    for (int p = 0; p < 20; p++)
      job.words.push_back(flat(0, 7, 0, 5, 20'h30000 - 20'h1000 * p).pack());
    job.words.push_back(flat(0, 7, 0, 5, 20'h08000).pack());
    jobs.push_back(job);
    job = new_job(second_values, 1'b1, 0);
    for (int p = 0; p < 20; p++)
      job.words.push_back(flat(0, 7, 0, 5, 20'h20000 + 20'h1000 * p).pack());
    jobs.push_back(job);
    wait_idle();

    // batch A in readout, batch B waiting in the buffer, then a new size written for batch C
    for (int round = 0; round < 3; round++) begin
      config_t a_values;
      config_t b_values;
      config_t c_values;
      a_values = make_config(32, 32, 16'h2000, 16'h4000, 16'h6000);
      b_values = make_config(5, 3, 16'h1000, 16'h1100, 16'h1200);
      c_values = make_config(3, 7, 16'h1000, 16'h1100, 16'h1200);
      ready_percent[round] = 20;
      job = new_job(a_values, 1'b1, 0);
      repeat (3) begin
        int x0;
        int y0;
        x0 = $urandom_range(28, 0);
        y0 = $urandom_range(28, 0);
        job.words.push_back(covering(x0, x0 + 3, y0, y0 + 3, $urandom_range(20'hFFFFF, 0), 10).pack());
      end
      jobs.push_back(job);
      job = new_job(b_values, 1'b1, 0);
      repeat (4 + round)
        job.words.push_back(random_triangle(5, 3).pack());
      jobs.push_back(job);
      job = new_job(c_values, 1'b1, 0);
      repeat (5)
        job.words.push_back(random_triangle(3, 7).pack());
      jobs.push_back(job);
      wait_idle();
      ready_percent[round] = 100;
    end
    check_counters();
  endtask

  // Small primitives back to back, and unaligned bounds.
  task automatic test_small();
    config_t values;
    batch_job job;

    values = make_config(12, 10, 16'h3000, 16'h6000, 16'h9000);
    job = new_job(values, 1'b1, 0);
    for (int p = 0; p < 600; p++) begin
      int x0;
      int y0;
      x0 = $urandom_range(10, 0);
      y0 = $urandom_range(8, 0);
      case (p % 4)
        0: job.words.push_back(covering(x0, x0 + 1, y0, y0 + 1, $urandom_range(20'hFFFFF, 0), 10).pack());
        1: job.words.push_back(flat(x0, x0, y0, y0 + 1, $urandom_range(20'hFFFFF, 0)).pack());
        2: job.words.push_back(random_triangle(12, 10).pack());
        default: job.words.push_back(flat(x0, x0 + 1, y0, y0, $urandom_range(20'hFFFFF, 0)).pack());
      endcase
    end
    jobs.push_back(job);

    // bins 1 to 4 by 1 to 2 take two windows; odd bounds at every corner
    job = new_job(values, 1'b1, 0);
    job.words.push_back(covering(1, 4, 1, 2, 20'h40000, 10).pack());
    for (int p = 0; p < 200; p++) begin
      int x0;
      int y0;
      x0 = 2 * $urandom_range(4, 0) + 1;
      y0 = 2 * $urandom_range(3, 0) + 1;
      job.words.push_back(covering(x0, x0 + 2 * $urandom_range(1, 0) + 1, y0, y0 + $urandom_range(2, 0),
                                   $urandom_range(20'hFFFFF, 0), $urandom_range(40, 0) - 20).pack());
    end
    jobs.push_back(job);

    // a 1 x 1 batch with a triangle whose neighbour bins pass the edge tests
    job = new_job(make_config(1, 1, 16'h4000, 16'h8000, 16'hC000), 1'b1, 0);
    begin
      int x [3] = '{0, 63, 0};
      int y [3] = '{0, 32, 63};
      prim_fields prim;
      prim = triangle(x, y, 20'h10000, 4096, 0);
      prim.xmax = 5'd1;
      job.words.push_back(prim.pack());
      prim = triangle(x, y, 20'h0F000, 4096, 0);
      job.words.push_back(prim.pack());
    end
    jobs.push_back(job);

    // Each corner primitive lowers its bin's bound, and the flat one behind it must then be culled. Depths
    // fall from pair to pair, so no earlier bound culls a corner primitive.
    job = new_job(values, 1'b1, 0);
    for (int pair = 0; pair < 80; pair++) begin
      int x0;
      int y0;
      int depth;
      x0 = $urandom_range(11, 1);
      y0 = $urandom_range(9, 1);
      depth = 20'hF0000 - 20'h02000 * pair;
      job.words.push_back(corner_primitive(x0, y0, depth).pack());
      job.words.push_back(flat(x0, x0, y0, y0, depth + 20'h01000).pack());
    end
    jobs.push_back(job);
    check_counters();
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------------------------------------------

  int unsigned watchdog_ns = 2_000_000;

  // Fails a run that hangs, or stops making progress while work is outstanding.
  initial begin
    int unsigned limit;
    #1;
    limit = watchdog_ns;
    fork
      begin
        #(real'(limit));
        fail("watchdog: run too long");
      end
      forever begin
        @(posedge core_clk);
        if ((jobs.size() > 0 || !streams_empty()) && core_cycle - last_progress > STALL_CYCLES)
          fail("no primitive or stream progress");
        if (jobs.size() == 0 && streams_empty())
          last_progress = core_cycle;
      end
    join_none
  end

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // both resets from an unknown start state
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    judge_core = 1'b1;
    repeat (2) @(posedge ring_clk);
    judge_ring = 1'b1;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(2.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      ring_driver();
      ring_traffic();
      primitive_driver();
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "passes": test_passes();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "handshake_reset": test_handshake_reset();
      "config": test_config();
      "small": test_small();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    check_counters();
    repeat (MIRROR_EDGES) @(posedge ring_clk);
    if (!failed) begin
      $display("batches %0d, primitives %0d, words %0d %0d %0d %0d", batches_committed, primitives_accepted,
               words_seen[0], words_seen[1], words_seen[2], words_seen[3]);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
