# =============================================================================
# a1_slice_root_count.tb.patch: revision A1 bench of nine corrected errors
# =============================================================================

--- a/tb/dlx_tb.sv
+++ b/tb/dlx_tb.sv
@@ -983,7 +983,7 @@
 
     enable_link(DEFAULT_QUIET, DEFAULT_STALL);
     latency_check = 1'b1;
-    add_frames(FRAMES, BCH_T);
+    add_frames(FRAMES, CORRECT_LIMIT);
     foreach (session_frames[k]) begin
       session_frames[k].line_valid = 1'b1;
       session_frames[k].encode();
@@ -1020,8 +1020,8 @@
 
     enable_link(DEFAULT_QUIET, DEFAULT_STALL);
 
-    // 0 to 10 errors, header errors in correctable frames
-    for (int errors = 0; errors <= BCH_T; errors++) begin
+    // 0 to 9 errors, header errors in correctable frames
+    for (int errors = 0; errors <= CORRECT_LIMIT; errors++) begin
       repeat (2) begin
         frame = new_frame();
         frame.faults.push_back(fault(FAULT_RANDOM, errors));
@@ -1030,23 +1030,56 @@
     frame = new_frame();
     frame.faults.push_back(fault(FAULT_HEADER, 0, random_header_flips(2, HEADER_BITS - 1)));
     frame = new_frame();
-    frame.faults.push_back(fault(FAULT_HEADER, 8, random_header_flips(2, 7)));
+    frame.faults.push_back(fault(FAULT_HEADER, 7, random_header_flips(2, 7)));
     frame = new_frame();
     frame.faults.push_back(fault(FAULT_HEADER, 0, random_header_flips(3, HEADER_BITS - 1)));
     frame = new_frame();
-    frame.faults.push_back(fault(FAULT_HEADER, 7, random_header_flips(3, 7)));
+    frame.faults.push_back(fault(FAULT_HEADER, 6, random_header_flips(3, 7)));
 
-    // Eight to ten errors in one 16-bit group, every lane, every slice
+    // Seven to nine errors in one 16-bit group, every lane, every slice
     for (int lane = 0; lane < WIDTH / CLUSTER_BITS; lane++) begin
       for (int k = 0; k < 2 * SLICES; k++) begin
         frame = new_frame();
-        frame.faults.push_back(fault(FAULT_CLUSTER, 8 + k % 3, '0, cluster_group(lane)));
+        frame.faults.push_back(fault(FAULT_CLUSTER, CORRECT_LIMIT - 2 + k % 3, '0, cluster_group(lane)));
       end
     end
     wait_drained(3000, "correctable frames");
     check(naks == 0, $sformatf("%0d NAKs for correctable frames", naks));
     check_counters("correctable frames");
 
+    // Ten errors fail and are replayed, nine are still corrected: at random,
+    // in one group, and ten with one of them in the check bits, which the
+    // sequence check corrects
+    first = session_frames.size();
+    naks_before.delete();
+    for (int k = 0; k < 15; k++) begin
+      frame = new_frame();
+      case (k % 5)
+        0:       frame.faults.push_back(fault(FAULT_RANDOM, CORRECT_LIMIT + 1));
+        1:       frame.faults.push_back(fault(FAULT_RANDOM, CORRECT_LIMIT));
+        2:       frame.faults.push_back(fault(FAULT_CLUSTER, CORRECT_LIMIT + 1, '0,
+                                              cluster_group((k / 5) % (WIDTH / CLUSTER_BITS))));
+        3:       frame.faults.push_back(fault(FAULT_HEADER, CORRECT_LIMIT, random_check_flips(1)));
+        default: frame.faults.push_back(fault(FAULT_CLUSTER, CORRECT_LIMIT, '0,
+                                              cluster_group((k / 5) % (WIDTH / CLUSTER_BITS))));
+      endcase
+      naks_before.push_back(nak_count[frame.number]);
+    end
+    wait_drained(3000, "ten errors");
+    for (int k = 0; k < 15; k++) begin
+      frame = session_frames[first + k];
+      if (k % 5 == 1 || k % 5 == 4) begin
+        check(nak_count[frame.number] == naks_before[k] && frame.sends == 1,
+              $sformatf("%s with nine errors drew %0d NAKs", frame_label(frame),
+                        nak_count[frame.number] - naks_before[k]));
+      end else begin
+        check(nak_count[frame.number] - naks_before[k] == 1 && frame.sends == 2,
+              $sformatf("%s with ten errors drew %0d NAKs, expected 1 and one replay", frame_label(frame),
+                        nak_count[frame.number] - naks_before[k]));
+      end
+    end
+    check_counters("ten errors");
+
     // Single failures, then four in a row
     first = session_frames.size();
     for (int k = 0; k < 10; k++) begin
@@ -1126,6 +1159,21 @@
                     nak_count[frame.number] - earlier_naks));
     check(poisoned_lines == 2, $sformatf("%0d poisoned lines, expected 2", poisoned_lines));
 
+    // Fourth failure of a frame with ten errors
+    frame = new_frame();
+    repeat (4) begin
+      frame.faults.push_back(fault(FAULT_RANDOM, CORRECT_LIMIT + 1));
+    end
+    frame.expect_poison = 1'b1;
+    earlier_naks        = nak_count[frame.number];
+    add_frames(3, 3);
+    wait_drained(3000, "fourth failure of ten errors");
+    check(nak_count[frame.number] - earlier_naks == 3 && frame.sends == 4,
+          $sformatf("%s with ten errors drew %0d NAKs before poison, expected 3 and four sends", frame_label(frame),
+                    nak_count[frame.number] - earlier_naks));
+    check(poisoned_lines == 3, $sformatf("%0d poisoned lines, expected 3", poisoned_lines));
+    check_counters("fourth failure of ten errors");
+
     // Failures at one slice's own rate
     tx_spacing = WORDS;
     first      = session_frames.size();
@@ -1429,6 +1477,7 @@
     logic [31:0] again;
     int      sent_at_request;
     dlx_tb_frame frame;
+    dlx_tb_frame uncorrected;
 
     // Reset values
     reg_expect(ADDR_ID, ID_VALUE, "ID");
@@ -1491,15 +1540,22 @@
     core_cycles(20);
     check(lnk_up, "lnk_up fell after writing LINK_EN = 0");
 
-    // Counting frames
-    for (int errors = 0; errors <= BCH_T; errors += 2) begin
+    // Counting frames, up to nine corrected bits, and ten that fail
+    for (int errors = 0; errors < BCH_T; errors += 2) begin
       frame = new_frame();
       frame.faults.push_back(fault(FAULT_RANDOM, errors));
     end
     frame = new_frame();
+    frame.faults.push_back(fault(FAULT_RANDOM, CORRECT_LIMIT));
+    uncorrected = new_frame();
+    uncorrected.faults.push_back(fault(FAULT_RANDOM, CORRECT_LIMIT + 1));
+    frame = new_frame();
     frame.faults.push_back(fault(FAULT_FAIL));
     add_frames(12, 6);
     wait_drained(3000, "counting frames");
+    check(nak_count[uncorrected.number] == 1 && uncorrected.sends == 2,
+          $sformatf("%s with ten errors drew %0d NAKs, expected 1", frame_label(uncorrected),
+                    nak_count[uncorrected.number]));
     check_counters("counting frames");
     check_status("counting frames");
 
--- a/tb/dlx_tb_frame_pkg.sv
+++ b/tb/dlx_tb_frame_pkg.sv
@@ -40,6 +40,10 @@
   localparam int DRAW_LIMIT      = 400;
   localparam int CLUSTER_BITS    = 16;
 
+  // A locator of degree ten or more is not corrected, so a frame with ten
+  // bit errors fails although the code could correct it
+  localparam int CORRECT_LIMIT   = 9;
+
   function automatic fault_t fault(fault_kind_e kind, int count = 0, logic [HEADER_BITS-1:0] header_flips = '0,
                                    int group = 0);
     fault_t result;
@@ -205,7 +209,7 @@
           mask = '0;
         end
         FAULT_RANDOM: begin
-          mask             = random_flips(plan.count, 0, FRAME_BITS - 1);
+          mask             = random_flips(plan.count, (plan.count > CORRECT_LIMIT) ? HEADER_BITS : 0, FRAME_BITS - 1);
           result.corrected = plan.count;
         end
         FAULT_CLUSTER: begin
@@ -239,6 +243,14 @@
         end
       endcase
 
+      // Beyond the limit the frame fails uncorrected. A random plan keeps
+      // such errors out of the header, so that the frame claims and is
+      // charged by its own number.
+      if (result.corrected > CORRECT_LIMIT) begin
+        result.fails     = 1'b1;
+        result.corrected = 0;
+      end
+
       result.bits = codeword ^ mask;
       result.tag  = secded_decode(result.bits[HEADER_BITS-1:0]);
       return result;
