# =============================================================================
# a1_top_poison_status.tb.patch: revision A1 bench of the poisoned-line flag
# =============================================================================

--- a/tb/dlx_tb.sv
+++ b/tb/dlx_tb.sv
@@ -225,6 +225,7 @@
   int     poisoned_base;
   int     releases;
   int     poisoned_lines;
+  bit     poisoned_flag;
 
   // Released and poisoned counts follow the acknowledges and poisoned lines
   // seen at the ports, from the last clear of those counters.
@@ -543,6 +544,7 @@
       frame.line_done_cycle = cycle;
       lines_done           += 1;
       poisoned_lines       += int'(frame.expect_poison);
+      poisoned_flag        |= frame.expect_poison;
       sb_line_beat          = 0;
       sb_line_index        += 1;
       if (latency_check && frame.sends == 1) begin
@@ -648,10 +650,14 @@
   logic [7:0] ack_last;
   int         naks;
   int         nak_count [256];
+  int         ack_cycle [256];
   int     nak_last_cycle [256];
   bit         link_was_up;
   int     link_rise_cycle;
   bit         nak_since_reset;
+  logic [7:0] ack_pin;
+  int         ack_pin_cycle [256];
+  int         reg_active_cycle;
 
   task automatic link_monitor_step();
     int distance;
@@ -661,6 +667,15 @@
       return;
     end
 
+    // Acknowledge pin and register port activity, in core reset too
+    if (!$isunknown(lnk_ack_seq) && lnk_ack_seq !== ack_pin) begin
+      ack_pin                    = lnk_ack_seq;
+      ack_pin_cycle[lnk_ack_seq] = cycle;
+    end
+    if (reg_req === 1'b1 || reg_ack === 1'b1) begin
+      reg_active_cycle = cycle;
+    end
+
     if (x_armed && $isunknown({mem_line_valid, mem_line_last, mem_cmd_valid, lnk_up, lnk_nak_valid,
                                 lnk_nak_seq, lnk_ack_seq, scan_out})) begin
       fail("control output unknown after reset");
@@ -699,8 +714,9 @@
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
@@ -916,6 +932,7 @@
     ack_last         = 8'd255;
     releases         = 0;
     poisoned_lines   = 0;
+    poisoned_flag    = 1'b0;
     foreach (nak_count[n]) begin
       nak_count[n] = 0;
     end
@@ -1012,9 +1029,55 @@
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
+  function automatic logic [31:0] status_value(bit poisoned);
+    return {8'd0, ack_last, 8'(ack_last + 1), 6'd0, poisoned, lnk_up};
+  endfunction
+
+  task automatic clear_poisoned(string where);
+    reg_write(ADDR_STATUS, 32'h0000_0002);
+    poisoned_flag = 1'b0;
+    check_status(where);
+  endtask
+
+  // A number charged three failures one after another, and a later number,
+  // so that the next failing copy poisons it. The caller sets STALL_TIMEOUT
+  // out of the way and sends that copy.
+  task automatic charge_three(output dlx_tb_frame frame, input string where);
+    dlx_tb_frame later;
+
+    wait_drained(2000, where);
+    wait_transmitter_idle();
+    frame = new_frame();
+    repeat (4) begin
+      frame.faults.push_back(fault(FAULT_FAIL));
+    end
+    frame.expect_poison = 1'b1;
+    frame.replay_delay  = 100000;
+    repeat (3) begin
+      send_copies(frame, 1);
+      wait_transmitter_idle();
+      core_cycles(3 * WORDS);
+    end
+    later = new_frame();
+    send_copies(later, 1);
+    wait_transmitter_idle();
+    core_cycles(150);
+  endtask
+
+  // A poisoned line released and drained
+  task automatic release_poisoned_line(string where);
+    dlx_tb_frame frame;
+
+    charge_three(frame, where);
+    send_copies(frame, 1);
+    wait_drained(2000, where);
+    check_status(where);
   endtask
 
   // Each counter cleared by its own write only
@@ -1122,6 +1185,24 @@
     return group;
   endfunction
 
+  // POISONED after a poisoned release that the register port saw nothing of:
+  // no request or acknowledge within PORT_QUIET cycles either side of it
+  task automatic idle_port_release(dlx_tb_frame frame);
+    localparam int PORT_QUIET = 64;
+    int            release_cycle;
+    logic [31:0]   value;
+
+    release_cycle = ack_cycle[frame.number];
+    while (!(cycle >= release_cycle + PORT_QUIET)) @(posedge core_clk);
+    check(reg_active_cycle < release_cycle - PORT_QUIET,
+          $sformatf("register port active at cycle %0d, within %0d cycles of the poisoned release at %0d",
+                    reg_active_cycle, PORT_QUIET, release_cycle));
+    reg_read(ADDR_STATUS, value);
+    check(value[1],
+          $sformatf("STATUS = %h after a poisoned release with the register port idle, expected POISONED at 1", value));
+    check_status("first poisoned line");
+  endtask
+
   // Correctable, failing, mistagged, poisoned and unidentified frames
   task automatic test_errors();
     dlx_tb_frame frame;
@@ -1129,6 +1210,8 @@
     int          target;
     int          earlier_naks;
     int          naks_before [$];
+    int          held_beats;
+    logic [31:0] value;
 
     enable_link(DEFAULT_QUIET, DEFAULT_STALL);
 
@@ -1220,6 +1303,7 @@
     check(nak_count[session_frames[first].number] == 3,
           $sformatf("poisoned frame %0d drew %0d NAKs, expected 3", first, nak_count[session_frames[first].number]));
     check(poisoned_lines == 1, $sformatf("%0d poisoned lines, expected 1", poisoned_lines));
+    idle_port_release(session_frames[first]);
 
     // Poison waits for a later number
     frame = new_frame();
@@ -1259,6 +1343,40 @@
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
+    // POISONED already set when the first beat of a poisoned line is offered.
+    // The line stream holds that beat while STATUS is read with a request
+    // raised after it appeared.
+    line_ready_mode = READY_OFF;
+    frame = new_frame();
+    repeat (4) begin
+      frame.faults.push_back(fault(FAULT_FAIL));
+    end
+    frame.expect_poison = 1'b1;
+    add_frames(2, 0);
+    while (!(mem_line_valid === 1'b1)) @(posedge core_clk);
+    held_beats = line_beats;
+    check(mem_line_data == poisoned_beat(),
+          $sformatf("line beat %h offered first after the good lines, expected the poisoned beat", mem_line_data));
+    reg_read(ADDR_STATUS, value);
+    check(value[1],
+          $sformatf("STATUS = %h read while the first beat of a poisoned line was offered, expected POISONED at 1",
+                    value));
+    check(line_beats == held_beats && mem_line_valid === 1'b1,
+          "the first beat of the poisoned line left before STATUS was read");
+    line_ready_mode = READY_ON;
+    wait_drained(3000, "poisoned line held at its first beat");
+    check_status("poisoned line held at its first beat");
+
     // Failures resolving among back-to-back releases. A spacing of five
     // cycles walks their phase against the releases, and neither timer may
     // stand in for a lost charge.
@@ -1367,9 +1485,11 @@
     check_counters("backpressure");
   endtask
 
-  // Core reset alone in mid-traffic, twice
+  // Core reset alone, three times in mid-traffic, then against a clearing
+  // write and at poisoned releases
   task automatic test_core_reset();
     logic [31:0] data;
+    dlx_tb_frame frame;
     int      release_cycle;
     int          start;
 
@@ -1427,6 +1547,125 @@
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
+
+    // POISONED against core resets
+    reg_write(ADDR_STALL, 32'h0000_FFFF);
+    clear_across_core_reset(1'b0);
+    clear_across_core_reset(1'b1);
+    reset_at_poisoned_release();
+    add_frames(20, 4);
+    wait_drained(3000, "traffic after resets at poisoned releases");
+    check_status("after resets at poisoned releases");
+    check_counters("after resets at poisoned releases");
+  endtask
+
+  // A clearing write of a set POISONED requested just before a core reset or
+  // during it. It waits, and is performed after the reset on a flag at 0.
+  task automatic clear_across_core_reset(bit during);
+    int reset_end;
+
+    release_poisoned_line("before a clearing write across core reset");
+    reg_lenient = 1'b1;
+    if (during) begin
+      core_reset_assert();
+      core_cycles(RESET_SETTLE + 2);
+    end
+    fork
+      reg_write(ADDR_STATUS, 32'h0000_0002);
+      begin
+        if (!during) begin
+          while (!(reg_req === 1'b1)) @(posedge core_clk);
+          core_reset_assert();
+          check(reg_ack === 1'b0, "clearing write acknowledged before the core reset began");
+        end
+        core_cycles(60);
+        reset_end = cycle;
+        core_reset_release();
+      end
+    join
+    reg_lenient = 1'b0;
+    check(reg_ack_cycle > reset_end,
+          $sformatf("clearing write acknowledged at cycle %0d, in the core reset that ended at %0d", reg_ack_cycle,
+                    reset_end));
+    reg_expect(ADDR_STATUS, 32'h00FF_0000,
+               $sformatf("STATUS after a clearing write that waited through a core reset (requested %s it)",
+                         during ? "in" : "before"));
+    enable_link(DEFAULT_QUIET, 32'h0000_FFFF);
+  endtask
+
+  // Core reset whose pin falls in or beside the cycle that releases a
+  // poisoned number. The delay from the fourth copy to the release is taken
+  // once without a reset, then the pin steps a cycle at a time across the
+  // release cycle, the cycle before the edge that moves lnk_ack_seq. The
+  // first access after each reset reads STATUS at its reset value.
+  task automatic reset_at_poisoned_release();
+    dlx_tb_frame frame;
+    int          send_cycle;
+    int          delay;
+    int          position;
+    bit          seen;
+    int          hits;
+    logic [31:0] value;
+
+    charge_three(frame, "before the release delay");
+    send_cycle = cycle;
+    send_copies(frame, 1);
+    wait_drained(2000, "release delay");
+    delay = ack_cycle[frame.number] - send_cycle;
+
+    hits = 0;
+    for (int offset = -2; offset <= 2; offset++) begin
+      charge_three(frame, "before a core reset at a poisoned release");
+      ack_pin_cycle[frame.number] = -1;
+      send_cycle                  = cycle;
+      send_copies(frame, 1);
+      while (!(cycle >= send_cycle + delay + offset - 3)) @(posedge core_clk);
+      core_reset_assert();
+      core_cycles(30);
+      core_reset_release();
+      seen     = ack_pin_cycle[frame.number] >= 0;
+      position = core_reset_start - ack_pin_cycle[frame.number] + 1;
+      hits    += int'(seen && position == 0);
+
+      reg_lenient = 1'b1;
+      reg_read(ADDR_STATUS, value);
+      reg_lenient = 1'b0;
+      if (seen) begin
+        $display("core reset %0d cycles after the release cycle of a poisoned number: STATUS %h", position, value);
+      end else begin
+        $display("core reset before a poisoned number could be released: STATUS %h", value);
+      end
+      check(value == 32'h00FF_0000,
+            $sformatf("STATUS = %h in the first access after a core reset at a poisoned release, expected 00ff0000",
+                      value));
+      enable_link(DEFAULT_QUIET, 32'h0000_FFFF);
+    end
+    check(hits > 0, "no core reset fell in the release cycle of its poisoned number");
   endtask
 
   // Register reset alone in three phases of an access
@@ -1463,6 +1702,10 @@
   endtask
 
   task automatic test_reg_reset();
+    logic [31:0] data;
+    dlx_tb_frame frame;
+    int          lines_before;
+
     enable_link(DEFAULT_QUIET, DEFAULT_STALL);
     add_frames(600, 4);
     while (!(tx_next >= 50)) @(posedge core_clk);
@@ -1472,6 +1715,142 @@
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
+
+    // Clearing writes cut by register resets
+    reg_write(ADDR_STALL, 32'h0000_FFFF);
+    for (int phase = 0; phase < 4; phase++) begin
+      clear_cut_by_reg_reset(phase);
+    end
+    release_after_cut_clear();
+    reg_write(ADDR_STALL, 32'(DEFAULT_STALL));
+    clear_poisoned("POISONED cleared after register reset");
+
+    // POISONED set by a line released while the register side is in reset
+    reg_reset_assert();
+    lines_before = poisoned_lines;
+    frame = new_frame();
+    repeat (4) begin
+      frame.faults.push_back(fault(FAULT_FAIL));
+    end
+    frame.expect_poison = 1'b1;
+    add_frames(10, 4);
+    repeat (RESET_HOLD) @(posedge reg_clk);
+    while (!(poisoned_lines == lines_before + 1)) @(posedge core_clk);
+    reg_reset_release();
+    reg_lenient = 1'b1;
+    reg_read(ADDR_STATUS, data);
+    reg_lenient = 1'b0;
+    check(data[1], $sformatf("STATUS = %h after a register reset, expected POISONED at 1 from a line released in it",
+                             data));
+    wait_drained(4000, "poisoned line during register reset");
+    check_status("POISONED set during register reset");
+    check_counters("POISONED across register resets");
+  endtask
+
+  // A clearing write of a set POISONED cut by a register reset: in phase 0 in
+  // the cycle its request rises, in 1 a cycle later, in 2 once its
+  // acknowledge is seen and in 3 once its request has fallen. A write whose
+  // acknowledge was seen has taken effect. Cut earlier it may or may not
+  // have, and the run prints which. A second read must agree with the first
+  // access after the reset.
+  task automatic clear_cut_by_reg_reset(int phase);
+    logic [31:0] first;
+    logic [31:0] again;
+
+    if (!poisoned_flag) begin
+      release_poisoned_line("before a clearing write cut by register reset");
+    end
+    fork
+      reg_write(ADDR_STATUS, 32'h0000_0002);
+      begin
+        case (phase)
+          0:       @(posedge reg_clk);
+          1:       repeat (2) @(posedge reg_clk);
+          2:       while (!(reg_ack === 1'b1)) @(posedge core_clk);
+          default: begin
+            while (!(reg_ack === 1'b1)) @(posedge core_clk);
+            while (!(reg_req === 1'b0)) @(posedge core_clk);
+          end
+        endcase
+        reg_reset_assert();
+      end
+    join
+    repeat (RESET_HOLD) @(posedge reg_clk);
+    reg_reset_release();
+    reg_lenient = 1'b1;
+    reg_read(ADDR_STATUS, first);
+    reg_lenient = 1'b0;
+    reg_read(ADDR_STATUS, again);
+    $display("clearing write cut by register reset in phase %0d: POISONED reads %0b", phase, first[1]);
+    check(first == status_value(first[1]),
+          $sformatf("STATUS = %h in the first access after register reset, expected lnk_up %0b, head %0d, ack %0d",
+                    first, lnk_up, 8'(ack_last + 1), ack_last));
+    check(phase < 2 || !first[1],
+          $sformatf("STATUS = %h after a register reset cut an acknowledged clearing write, expected POISONED at 0",
+                    first));
+    check(again == first, $sformatf("STATUS = %h, then %h, after a clearing write cut by register reset", first,
+                                    again));
+    poisoned_flag = first[1];
+  endtask
+
+  // A clearing write cut by a register reset once acknowledged, and a
+  // poisoned number released while the register side is still in reset,
+  // which sets POISONED again
+  task automatic release_after_cut_clear();
+    dlx_tb_frame frame;
+    logic [31:0] value;
+    int          lines_before;
+    int          waited;
+
+    if (!poisoned_flag) begin
+      release_poisoned_line("before a release in register reset");
+    end
+    charge_three(frame, "before a release in register reset");
+    fork
+      reg_write(ADDR_STATUS, 32'h0000_0002);
+      begin
+        while (!(reg_ack === 1'b1)) @(posedge core_clk);
+        reg_reset_assert();
+      end
+    join
+    poisoned_flag = 1'b0;
+    lines_before  = poisoned_lines;
+    send_copies(frame, 1);
+    repeat (RESET_HOLD) @(posedge reg_clk);
+    waited = 0;
+    while (poisoned_lines == lines_before && waited < 2000) begin
+      @(posedge core_clk);
+      waited += 1;
+    end
+    check(poisoned_lines == lines_before + 1, "no poisoned line during register reset");
+    reg_reset_release();
+    reg_lenient = 1'b1;
+    reg_read(ADDR_STATUS, value);
+    reg_lenient = 1'b0;
+    check(value[1],
+          $sformatf("STATUS = %h after a register reset cut a clearing write, %s", value,
+                    "expected POISONED at 1 from a release in it"));
+    wait_drained(2000, "release in register reset after a cut clearing write");
+    check_status("release in register reset after a cut clearing write");
   endtask
 
   // Word of a slice's feed from which the slice is free again: the largest,
@@ -1815,6 +2194,107 @@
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
+        charge_three(frame, "before POISONED sweep");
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
