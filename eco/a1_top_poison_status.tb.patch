# =============================================================================
# a1_top_poison_status.tb.patch: revision A1 bench of the poisoned-line flag
# =============================================================================

--- a/tb/dlx_tb.sv
+++ b/tb/dlx_tb.sv
@@ -221,6 +221,7 @@
   int     poisoned_base;
   int     releases;
   int     poisoned_lines;
+  bit     poisoned_flag;
 
   // Released and poisoned counts follow the acknowledges and poisoned lines
   // seen at the ports, from the last clear of those counters.
@@ -539,6 +540,7 @@
       frame.line_done_cycle = cycle;
       lines_done           += 1;
       poisoned_lines       += int'(frame.expect_poison);
+      poisoned_flag        |= frame.expect_poison;
       sb_line_beat          = 0;
       sb_line_index        += 1;
       if (latency_check && frame.sends == 1) begin
@@ -635,6 +637,7 @@
   logic [7:0] ack_last;
   int         naks;
   int         nak_count [256];
+  int         ack_cycle [256];
   int     nak_last_cycle [256];
   bit         link_was_up;
   int     link_rise_cycle;
@@ -681,8 +684,9 @@
       check(distance <= outstanding(),
             $sformatf("lnk_ack_seq = %0d acknowledges a number not sent (oldest unacknowledged %0d, %0d outstanding)",
                       lnk_ack_seq, 8'(tx_base), outstanding()));
-      ack_last  = lnk_ack_seq;
-      releases += 1;
+      ack_last                = lnk_ack_seq;
+      releases               += 1;
+      ack_cycle[lnk_ack_seq]  = cycle;
     end
 
     // NAK number before the first NAK
@@ -841,6 +845,7 @@
     ack_last         = 8'd255;
     releases         = 0;
     poisoned_lines   = 0;
+    poisoned_flag    = 1'b0;
     foreach (nak_count[n]) begin
       nak_count[n] = 0;
     end
@@ -933,9 +938,16 @@
   task automatic check_status(string where);
     logic [31:0] value;
     reg_read(ADDR_STATUS, value);
-    check(value[0] == lnk_up && value[23:16] == ack_last && value[15:8] == 8'(ack_last + 1),
-          $sformatf("%s: STATUS = %h, expected lnk_up %0b, head %0d, ack %0d", where, value, lnk_up,
-                    8'(ack_last + 1), ack_last));
+    check(value[0] == lnk_up && value[1] == poisoned_flag && value[23:16] == ack_last
+          && value[15:8] == 8'(ack_last + 1),
+          $sformatf("%s: STATUS = %h, expected lnk_up %0b, POISONED %0b, head %0d, ack %0d", where, value, lnk_up,
+                    poisoned_flag, 8'(ack_last + 1), ack_last));
+  endtask
+
+  task automatic clear_poisoned(string where);
+    reg_write(ADDR_STATUS, 32'h0000_0002);
+    poisoned_flag = 1'b0;
+    check_status(where);
   endtask
 
   // Each counter cleared by its own write only
@@ -1110,6 +1122,7 @@
     check(poisoned_lines == 1, $sformatf("%0d poisoned lines, expected 1", poisoned_lines));
 
     // Poison waits for a later number
+    check_status("first poisoned line");
     frame = new_frame();
     repeat (6) begin
       frame.faults.push_back(fault(FAULT_FAIL));
@@ -1147,6 +1160,16 @@
                       nak_count[frame.number] - naks_before[k]));
     end
 
+    // POISONED held through the good lines since, then cleared by a write of
+    // 1 to bit 1 alone
+    check_status("good lines after poison");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
+    check_status("STATUS written with bit 1 at 0");
+    clear_poisoned("POISONED cleared");
+    check_status("POISONED read again");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    check_status("POISONED at 0 written with 1");
+
     // Failures resolving among back-to-back releases. A spacing of five
     // cycles walks their phase against the releases, and neither timer may
     // stand in for a lost charge.
@@ -1255,9 +1278,10 @@
     check_counters("backpressure");
   endtask
 
-  // Core reset alone in mid-traffic, twice
+  // Core reset alone in mid-traffic, three times
   task automatic test_core_reset();
     logic [31:0] data;
+    dlx_tb_frame frame;
     int      release_cycle;
     int          start;
 
@@ -1315,6 +1339,31 @@
           $sformatf("first frame sent at cycle %0d, lnk_up seen at %0d", session_frames[0].last_send_cycle,
                     link_rise_cycle));
     check_counters("after second core reset");
+
+    // Third reset with POISONED set, an access in the first register cycle
+    // after it ends
+    frame = new_frame();
+    repeat (4) begin
+      frame.faults.push_back(fault(FAULT_FAIL));
+    end
+    frame.expect_poison = 1'b1;
+    add_frames(150, 4);
+    while (!(poisoned_lines == 1)) @(posedge core_clk);
+    reg_read(ADDR_STATUS, data);
+    check(data[1], $sformatf("STATUS = %h after a poisoned line, expected POISONED at 1", data));
+    start = tx_next;
+    while (!(tx_next >= start + 30)) @(posedge core_clk);
+    core_reset_assert();
+    core_cycles(30);
+    core_reset_release();
+    reg_lenient = 1'b1;
+    reg_expect(ADDR_STATUS, 32'h00FF_0000, "STATUS in the first access after core reset");
+    reg_lenient = 1'b0;
+    add_frames(20, 4);
+    enable_link(64, DEFAULT_STALL);
+    wait_drained(3000, "traffic after third core reset");
+    check_status("after third core reset");
+    check_counters("after third core reset");
   endtask
 
   // Register reset alone in three phases of an access
@@ -1351,6 +1400,9 @@
   endtask
 
   task automatic test_reg_reset();
+    logic [31:0] data;
+    dlx_tb_frame frame;
+
     enable_link(DEFAULT_QUIET, DEFAULT_STALL);
     add_frames(600, 4);
     while (!(tx_next >= 50)) @(posedge core_clk);
@@ -1360,6 +1412,46 @@
     reg_expect(ADDR_CTRL, 32'h3, "CTRL kept through register reset");
     wait_drained(8000, "traffic across register resets");
     check_counters("register reset");
+
+    // POISONED kept through a register reset in mid-traffic, an access in
+    // the first register cycle after it ends
+    frame = new_frame();
+    repeat (4) begin
+      frame.faults.push_back(fault(FAULT_FAIL));
+    end
+    frame.expect_poison = 1'b1;
+    add_frames(100, 4);
+    while (!(poisoned_lines == 1)) @(posedge core_clk);
+    reg_reset_assert();
+    repeat (RESET_HOLD) @(posedge reg_clk);
+    reg_reset_release();
+    reg_lenient = 1'b1;
+    reg_read(ADDR_STATUS, data);
+    reg_lenient = 1'b0;
+    check(data[1], $sformatf("STATUS = %h in the first access after register reset, expected POISONED at 1", data));
+    wait_drained(4000, "poisoned line before register reset");
+    check_status("POISONED kept through register reset");
+    clear_poisoned("POISONED cleared after register reset");
+
+    // POISONED set by a line released while the register side is in reset
+    reg_reset_assert();
+    frame = new_frame();
+    repeat (4) begin
+      frame.faults.push_back(fault(FAULT_FAIL));
+    end
+    frame.expect_poison = 1'b1;
+    add_frames(10, 4);
+    repeat (RESET_HOLD) @(posedge reg_clk);
+    while (!(poisoned_lines == 2)) @(posedge core_clk);
+    reg_reset_release();
+    reg_lenient = 1'b1;
+    reg_read(ADDR_STATUS, data);
+    reg_lenient = 1'b0;
+    check(data[1], $sformatf("STATUS = %h after a register reset, expected POISONED at 1 from a line released in it",
+                             data));
+    wait_drained(4000, "poisoned line during register reset");
+    check_status("POISONED set during register reset");
+    check_counters("POISONED across register resets");
   endtask
 
   // Word of a slice's feed from which the slice is free again: the largest,
@@ -1703,6 +1795,126 @@
     check_counters("stall expiry sweep");
     poison_batches();
     check_counters("poison batches");
+    poisoned_sweep();
+    check_counters("POISONED sweep");
+  endtask
+
+  // POISONED measured against CNT_POISON, whose clearing write wins over an
+  // increment in its cycle. A poisoned release counts CNT_POISON and sets
+  // POISONED at one edge, so a clearing write of STATUS moved a cycle at a
+  // time across the release must keep the flag from one cycle earlier than a
+  // clearing write of CNT_POISON keeps the count. The distance runs from the
+  // reg_clk edge that samples the request to the cycle in which lnk_ack_seq
+  // shows the poisoned number.
+  task automatic poisoned_sweep();
+    localparam int FIRST_OFFSET = 68;
+    localparam int OFFSETS      = 16;
+    localparam int LEAD         = 6;
+    localparam int NONE         = 1 << 30;
+    dlx_tb_frame   frame;
+    dlx_tb_frame   later;
+    int            start;
+    int            sample;
+    int            distance;
+    logic [31:0]   value;
+    int            flag_after [int];
+    int            count_after [int];
+    int            flag_from;
+    int            count_from;
+
+    reg_write(ADDR_STALL, 32'h0000_FFFF);
+    for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
+      for (int target = 0; target < 2; target++) begin
+        wait_drained(2000, "before POISONED sweep");
+        wait_transmitter_idle();
+
+        // Three failures charged one after another, and a later number
+        frame = new_frame();
+        repeat (4) begin
+          frame.faults.push_back(fault(FAULT_FAIL));
+        end
+        frame.expect_poison = 1'b1;
+        frame.replay_delay  = 100000;
+        repeat (3) begin
+          send_copies(frame, 1);
+          wait_transmitter_idle();
+          core_cycles(3 * WORDS);
+        end
+        later = new_frame();
+        send_copies(later, 1);
+        wait_transmitter_idle();
+        core_cycles(150);
+
+        // Fourth failure, and the clearing write
+        @(posedge reg_clk);
+        start = cycle;
+        fork
+          begin
+            while (!(cycle >= start + offset)) @(posedge core_clk);
+            send_copies(frame, 1);
+          end
+          begin
+            repeat (LEAD) @(posedge reg_clk);
+            reg_write((target == 0) ? ADDR_STATUS : counter_address(CNT_POISON), 32'h0000_0002);
+          end
+          begin
+            @(posedge reg_clk);
+            while (!(reg_req === 1'b1)) @(posedge reg_clk);
+            sample = cycle;
+          end
+        join
+        wait_drained(2000, "POISONED sweep");
+        distance = ack_cycle[frame.number] - sample;
+
+        if (target == 0) begin
+          reg_read(ADDR_STATUS, value);
+          check(!flag_after.exists(distance) || flag_after[distance] == int'(value[1]),
+                $sformatf("POISONED sweep: two outcomes of a STATUS write at distance %0d", distance));
+          flag_after[distance] = int'(value[1]);
+          poisoned_flag        = value[1];
+        end else begin
+          reg_read(counter_address(CNT_POISON), value);
+          check(value <= 1, $sformatf("POISONED sweep: CNT_POISON = %0d after its clearing write", value));
+          check(!count_after.exists(distance) || count_after[distance] == int'(value),
+                $sformatf("POISONED sweep: two outcomes of a CNT_POISON write at distance %0d", distance));
+          count_after[distance] = int'(value);
+          poisoned_base         = poisoned_lines - int'(value);
+        end
+      end
+    end
+
+    // Each outcome steps once, from cleared to kept, as the release moves later
+    flag_from  = NONE;
+    count_from = NONE;
+    foreach (flag_after[d]) begin
+      if (flag_after[d] == 1 && d < flag_from) begin
+        flag_from = d;
+      end
+    end
+    foreach (count_after[d]) begin
+      if (count_after[d] == 1 && d < count_from) begin
+        count_from = d;
+      end
+    end
+    foreach (flag_after[d]) begin
+      check(flag_after[d] == int'(d >= flag_from),
+            $sformatf("POISONED sweep: a STATUS write at distance %0d left POISONED at %0d, kept from %0d", d,
+                      flag_after[d], flag_from));
+    end
+    foreach (count_after[d]) begin
+      check(count_after[d] == int'(d >= count_from),
+            $sformatf("POISONED sweep: a CNT_POISON write at distance %0d left it at %0d, kept from %0d", d,
+                      count_after[d], count_from));
+    end
+    check(flag_from != NONE && count_from != NONE && flag_after.exists(flag_from - 1)
+          && count_after.exists(count_from - 1),
+          "POISONED sweep: the clearing writes did not cross the poisoned release on both registers");
+    if (flag_from != NONE && count_from != NONE) begin
+      $display("POISONED sweep: flag kept from distance %0d, count kept from %0d", flag_from, count_from);
+      check(count_after.exists(flag_from) && count_from == flag_from + 1,
+            $sformatf("POISONED sweep: flag kept from distance %0d, count from %0d, expected one less for the flag",
+                      flag_from, count_from));
+    end
   endtask
 
   // Numbers charged four times with no later number present, the fourth
