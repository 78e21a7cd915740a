diff -ruN a/designs/tiler_slice.json b/designs/tiler_slice.json
--- a/designs/tiler_slice.json
+++ b/designs/tiler_slice.json
@@ -80,7 +80,8 @@
       "+test=ring_reset",
       "+test=handshake_reset",
       "+test=config",
-      "+test=small"
+      "+test=small",
+      "+test=end_of_bin"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_slice0"
diff -ruN a/tb/jimma_tiler_tb.sv b/tb/jimma_tiler_tb.sv
--- a/tb/jimma_tiler_tb.sv
+++ b/tb/jimma_tiler_tb.sv
@@ -166,6 +166,37 @@
     end
   end
 
+  // End-of-bin records that a directed test queues before its batch, each with the header of its bin. With
+  // none queued, a record is held to far only while far_records is set.
+  logic [31:0] expected_header [SLICES][$];
+  logic [31:0] expected_record [SLICES][$];
+  logic [31:0] open_header [SLICES];
+  bit far_records = 1'b0;
+  int unsigned far_records_seen [SLICES] = '{default: 0};
+
+  function automatic void check_record(int k, logic [31:0] word);
+    logic [31:0] header;
+    logic [31:0] record;
+    if (word[31:30] == WORD_HEADER)
+      open_header[k] = word;
+    if (word[31:30] != WORD_END_OF_BIN)
+      return;
+    if (expected_record[k].size() > 0) begin
+      header = expected_header[k].pop_front();
+      record = expected_record[k].pop_front();
+    end else if (far_records) begin
+      header = open_header[k];
+      record = end_of_bin_word(DEPTH_FAR);
+      far_records_seen[k]++;
+    end else begin
+      return;
+    end
+    if (open_header[k] !== header)
+      fail($sformatf("pipe %0d closed the bin of header %08h where %08h is expected", k, open_header[k], header));
+    else if (word !== record)
+      fail($sformatf("pipe %0d end-of-bin record %08h after header %08h, expected %08h", k, word, header, record));
+  endfunction
+
   // tile streams, word by word for each raster pipe
   logic [SLICES-1:0] held_valid = '0;
   logic [31:0] held_data [SLICES];
@@ -203,6 +234,7 @@
       fail($sformatf("pipe %0d word %0d is %08h, expected %08h", k, words_seen[k], word, expected));
     words_seen[k]++;
     last_progress = core_cycle;
+    check_record(k, word);
   endfunction
 
   // raster pipe readiness, percent of cycles; inputs change at the falling edge
@@ -908,6 +940,16 @@
     return prim;
   endfunction
 
+  // A flat primitive that reaches bin (x0, y0) but covers only its east half, so it is appended and never lowers
+  // the bound.
+  function automatic prim_fields sliver(int x0, int y0, int depth);
+    prim_fields prim;
+    prim = flat(x0, x0, y0, y0, depth);
+    prim.a[0] = 2;
+    prim.c[0] = -(2 * x0 + 1);
+    return prim;
+  endfunction
+
   // Random triangle of a random size class around a point of the batch.
   function automatic prim_fields random_triangle(int width, int height);
     int size;
@@ -1786,6 +1828,195 @@
     check_counters();
   endtask
 
+  // Expected bounds of the end-of-bin records, by bin 32 y + x
+  typedef logic [DEPTH_BITS-1:0] bound_map_t [int];
+
+  // Queues the records of one pass, bin by bin in the order of the streams; a bin missing from bounds
+  // expects otherwise.
+  function automatic void expect_pass(int width, int height, bit first, bit last, bound_map_t bounds,
+                                      logic [DEPTH_BITS-1:0] otherwise = DEPTH_FAR);
+    for (int y = 0; y < height; y++) begin
+      for (int x = 0; x < width; x++) begin
+        int k;
+        k = 2 * (y % 2) + x % 2;
+        expected_header[k].push_back(header_word(x, y, first, last));
+        expected_record[k].push_back(end_of_bin_word(bounds.exists(32 * y + x) ? bounds[32 * y + x] : otherwise));
+      end
+    end
+  endfunction
+
+  function automatic bit records_pending();
+    for (int k = 0; k < SLICES; k++)
+      if (expected_record[k].size() > 0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void check_records_done();
+    if (records_pending())
+      fail("an expected end-of-bin record was never sent");
+  endfunction
+
+  // A 4 x 4 batch in three passes. Every bin gets its own bound in the first pass, half of them get a nearer
+  // covering primitive after the cut, and the third pass only appends or culls. Neighbouring bins of a slice
+  // have different bounds, so a record that takes the bound of the bin read ahead is seen.
+  task automatic test_bound_passes();
+    config_t values;
+    batch_job job;
+    bound_map_t first_bound;
+    bound_map_t second_bound;
+    bound_map_t far_bound;
+    int side;
+
+    side = 4;
+    values = make_config(side, side, 16'h2000, 16'h4000, 16'h8000);
+    job = new_job(values, 1'b1, 0);
+
+    // first pass: one covering primitive per bin, then culled fillers up to 1,024 updates per slice
+    for (int y = 0; y < side; y++) begin
+      for (int x = 0; x < side; x++) begin
+        prim_fields prim;
+        prim = flat(x, x, y, y, 20'h90000 + 20'h01000 * (side * y + x));
+
+        // a plane between two depth steps, whose far depth is rounded up
+        if (x == 1 && y == 2) begin
+          prim.z0 = prim.z0 + 3;
+          prim.zmax = prim.zmax + 1;
+        end
+        first_bound[32 * y + x] = prim.zmax;
+        job.words.push_back(prim.pack());
+      end
+    end
+    repeat (255)
+      job.words.push_back(flat(0, 3, 0, 3, 20'hF0000).pack());
+
+    // second pass: the bound falls in the bins where x < 2 differs from y >= 2
+    second_bound = first_bound;
+    for (int y = 0; y < side; y++) begin
+      for (int x = 0; x < side; x++) begin
+        if ((x < 2) != (y >= 2)) begin
+          prim_fields prim;
+          prim = flat(x, x, y, y, 20'h60000 + 20'h00800 * (side * y + x));
+          if (x == 3 && y == 2) begin
+            prim.z0 = prim.z0 + 9;
+            prim.zmax = prim.zmax + 1;
+          end
+          second_bound[32 * y + x] = prim.zmax;
+          job.words.push_back(prim.pack());
+        end else begin
+          job.words.push_back(sliver(x, y, 20'h40000).pack());
+          job.words.push_back(flat(x, x, y, y, first_bound[32 * y + x] + 1).pack());
+        end
+      end
+    end
+    job.words.push_back(flat(0, 0, 0, 0, 20'h58000).pack());
+    second_bound[0] = 20'h58000;
+    repeat (255)
+      job.words.push_back(flat(0, 3, 0, 3, 20'hF0000).pack());
+
+    // third pass: the rest of the fillers, an appended sliver and a culled primitive over the whole batch
+    job.words.push_back(sliver(1, 1, 20'h20000).pack());
+    job.words.push_back(flat(0, 3, 0, 3, 20'hA0000).pack());
+    expect_pass(side, side, 1'b1, 1'b0, first_bound);
+    expect_pass(side, side, 1'b0, 1'b0, second_bound);
+    expect_pass(side, side, 1'b0, 1'b1, second_bound);
+    run_job(job);
+    check_records_done();
+
+    // the next batch starts from far
+    job = new_job(values, 1'b1, 0);
+    job.words.push_back(sliver(2, 2, 20'h10000).pack());
+    expect_pass(side, side, 1'b1, 1'b1, far_bound);
+    run_job(job);
+    check_records_done();
+  endtask
+
+  // Bins with no entries or no covering primitive in a pass, in a 6 x 4 batch of two passes, in the batch
+  // after it, and after a core reset in the second pass of a batch.
+  task automatic test_empty_bins();
+    config_t values;
+    batch_job job;
+    bound_map_t first_bound;
+    bound_map_t second_bound;
+    bound_map_t far_bound;
+
+    values = make_config(6, 4, 16'h3000, 16'h6000, 16'h9000);
+
+    // first pass: covering primitives on bins 0..1 x 0..1, slivers on 2..3 x 0..1, nothing on 0..3 x 2..3,
+    // and fillers on 4..5 x 0..1 behind their first one; bins 4..5 x 2..3 are never reached
+    job = new_job(values, 1'b1, 0);
+    for (int y = 0; y < 2; y++) begin
+      for (int x = 0; x < 2; x++) begin
+        first_bound[32 * y + x] = 20'h50000 + 20'h01000 * (2 * y + x);
+        job.words.push_back(flat(x, x, y, y, first_bound[32 * y + x]).pack());
+        job.words.push_back(sliver(x + 2, y, 20'h30000).pack());
+        first_bound[32 * y + x + 4] = 20'h10000;
+      end
+    end
+    job.words.push_back(flat(4, 5, 0, 1, 20'h10000).pack());
+    repeat (1021)
+      job.words.push_back(flat(4, 5, 0, 1, 20'hF0000).pack());
+
+    // second pass: bins 0..1 x 0..1 see only culled primitives, 0..1 x 2..3 get their first covering one
+    second_bound = first_bound;
+    job.words.push_back(flat(0, 1, 0, 1, 20'hE0000).pack());
+    job.words.push_back(sliver(0, 0, 20'hE8000).pack());
+    for (int y = 2; y < 4; y++) begin
+      for (int x = 0; x < 2; x++) begin
+        job.words.push_back(sliver(x + 2, y - 2, 20'h30000).pack());
+        second_bound[32 * y + x] = 20'h70000 + 20'h01000 * (2 * y + x);
+        job.words.push_back(flat(x, x, y, y, second_bound[32 * y + x]).pack());
+      end
+    end
+    repeat (5)
+      job.words.push_back(flat(4, 5, 0, 1, 20'hF0000).pack());
+
+    // the last primitive lies outside the batch
+    job.words.push_back(flat(8, 9, 0, 1, 20'h10000).pack());
+    expect_pass(6, 4, 1'b1, 1'b0, first_bound);
+    expect_pass(6, 4, 1'b0, 1'b1, second_bound);
+    run_job(job);
+    check_records_done();
+
+    // the batch after: slivers only, so every bin stays at far
+    job = new_job(values, 1'b1, 0);
+    for (int y = 0; y < 2; y++)
+      for (int x = 0; x < 2; x++)
+        job.words.push_back(sliver(x, y, 20'h60000).pack());
+    expect_pass(6, 4, 1'b1, 1'b1, far_bound);
+    run_job(job);
+    check_records_done();
+
+    // A covering primitive over the batch and a full first pass, then a core reset while the second pass is
+    // sent. The rest of the job goes in as a new batch of slivers, so all its bins must read far.
+    job = new_job(values, 1'b1, 0);
+    job.words.push_back(flat(0, 5, 0, 3, 20'h20000).pack());
+    repeat (1018)
+      job.words.push_back(flat(4, 5, 0, 1, 20'hF0000).pack());
+    repeat (600)
+      job.words.push_back(sliver($urandom_range(5, 0), $urandom_range(3, 0), $urandom_range(20'hFFFFF, 0)).pack());
+    expect_pass(6, 4, 1'b1, 1'b0, far_bound, 20'h20000);
+    jobs.push_back(job);
+    do
+      @(negedge core_clk);
+    while (records_pending() || !prim_ready || !prim_valid);
+    pulse_core_reset(0.3);
+    far_records = 1'b1;
+    wait_idle();
+    far_records = 1'b0;
+    for (int k = 0; k < SLICES; k++)
+      if (far_records_seen[k] == 0)
+        fail($sformatf("pipe %0d sent no end-of-bin record after the core reset", k));
+  endtask
+
+  // The end-of-bin run takes both tests, because sign-off allows at most twelve runs.
+  task automatic test_end_of_bin(string name);
+    if (name != "empty_bins")
+      test_bound_passes();
+    if (name != "bound_passes")
+      test_empty_bins();
+  endtask
+
   // --------------------------------------------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------------------------------------------
@@ -1849,6 +2080,7 @@
       "handshake_reset": test_handshake_reset();
       "config": test_config();
       "small": test_small();
+      "bound_passes", "empty_bins", "end_of_bin": test_end_of_bin(test_name);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/tiler_model.sv b/tb/tiler_model.sv
--- a/tb/tiler_model.sv
+++ b/tb/tiler_model.sv
@@ -9,6 +9,11 @@
   localparam config_t CONFIG_DEFAULT = {DEFAULT_BATCH_SIZE, DEFAULT_THRESHOLD2, DEFAULT_THRESHOLD1,
                                         DEFAULT_THRESHOLD0};
 
+  // Second revision of the block: the end-of-bin record carries the bin's bound and a flag. Set it to 0 to
+  // check the base revision, whose record is zero below the word type.
+  localparam bit ECO_END_OF_BIN_BOUND = 1'b1;
+  localparam int END_OF_BIN_FLAG_BIT = 20;
+
   typedef struct packed {
     logic [INDEX_BITS-1:0] index;
     logic [FINE_DEPTH_BITS-1:0] fine;
@@ -130,10 +135,14 @@
     return word;
   endfunction
 
-  function automatic logic [31:0] end_of_bin_word();
+  function automatic logic [31:0] end_of_bin_word(logic [DEPTH_BITS-1:0] bound);
     logic [31:0] word;
     word = '0;
     word[31:30] = WORD_END_OF_BIN;
+    if (ECO_END_OF_BIN_BOUND) begin
+      word[END_OF_BIN_FLAG_BIT] = 1'b1;
+      word[DEPTH_BITS-1:0] = bound;
+    end
     return word;
   endfunction
 
@@ -300,7 +309,7 @@
               end
             end
           end
-          stream[s].push_back(end_of_bin_word());
+          stream[s].push_back(end_of_bin_word(limit));
           words++;
         end
         for (int k = 0; k < 4; k++)
