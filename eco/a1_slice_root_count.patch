# =============================================================================
# a1_slice_root_count.patch: revision A1 limit of nine corrected errors
# =============================================================================

--- a/rtl/dlx_chien.sv
+++ b/rtl/dlx_chien.sv
@@ -33,6 +33,7 @@
   localparam int ROOT_BITS   = DEGREE_BITS + 1;
   localparam int EXTENDED    = WORDS * DECODE_WIDTH;
   localparam int LAST_WORD   = WORDS - 1;
+  localparam int CORRECTABLE = BCH_T - 1;
   localparam logic [DECODE_WIDTH-1:0] LAST_WORD_MASK = {DECODE_WIDTH{1'b1}} >> PAD_BITS;
 
   // Term k of a copy starts as lambda(k) * alpha^(-k(N-1)), N the extended
@@ -204,10 +205,14 @@
     end
   end
 
+  // A locator of degree ten or more turns correction off for its frame,
+  // which then fails on its degree with no bit flipped. A passing frame has
+  // as many roots as its degree, so no frame with more than nine roots
+  // passes, and the root count keeps its timing.
   always_ff @(posedge clk) begin
     count_slot       <= root_slot;
     count_degree     <= root_degree;
-    count_correct_en <= root_correct_en;
+    count_correct_en <= root_correct_en & (root_degree <= DEGREE_BITS'(CORRECTABLE));
     count_flags      <= root_flags;
     group_count      <= root_group_count;
   end
