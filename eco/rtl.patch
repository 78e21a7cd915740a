--- a/rtl/slice_readout.sv
+++ b/rtl/slice_readout.sv
@@ -1,10 +1,11 @@
 // Readout walker
 // After a pass ends, the walker sends this slice's bins of the batch in ascending local address as a
-// header, the lists of buckets 0 to 3 front to back and an end-of-bin record, one word or left-out
-// entry per cycle. The next bin's word is fetched into the ahead register while the current bin is
-// sent, and the cleared word goes back when the header leaves. The pointer chase closes in one cycle
-// because the arriving entry chooses the next read, and a stall reads the same entry again. All chases
-// of a readout share a budget of the pass's entry count, so a corrupt list cannot hang the walker.
+// header, the lists of buckets 0 to 3 front to back and an end-of-bin record with the bin's bound, one
+// word or left-out entry per cycle. The next bin's word is fetched into the ahead register while the
+// current bin is sent, so the bound for the record and the cleared word are both taken as the header
+// leaves. The pointer chase closes in one cycle because the arriving entry chooses the next read, and a
+// stall reads the same entry again. All chases of a readout share a budget of the pass's entry count, so
+// a corrupt list cannot hang the walker.
 
 module slice_readout
   import tiler_pkg::*;
@@ -86,6 +87,7 @@
   logic [1:0]                      bucket;
   logic [LIST_POINTER_BITS-1:0]    pointer;
   logic [FINE_DEPTH_BITS-1:0]      skip_bound;
+  logic [DEPTH_BITS-FINE_DEPTH_BITS-1:0] final_bound_low;
   logic                            at_header;
   logic                            at_entry;
   logic [3:0]                      source_remaining;
@@ -256,6 +258,7 @@
     if (header_accept) begin
       heads <= ahead_heads;
       skip_bound <= ahead_bound[DEPTH_BITS-1 -: FINE_DEPTH_BITS];
+      final_bound_low <= ahead_bound[DEPTH_BITS-FINE_DEPTH_BITS-1:0];
     end
     if (take_bucket) begin
       bucket <= next_bucket;
@@ -326,7 +329,8 @@
   // words
   always_comb begin
     word_valid = 1'b0;
-    word = {WORD_END_OF_BIN, 30'h0};
+    // The bin's bound is skip_bound over final_bound_low, since skip_bound already holds its top six bits.
+    word = {WORD_END_OF_BIN, 9'h0, 1'b1, skip_bound, final_bound_low};
     case (phase)
       PHASE_HEADER: begin
         word_valid = ahead_valid;
