# =============================================================================
# a1_top_poison_status.patch: revision A1 sticky poisoned-line status bit
# =============================================================================

--- a/rtl/dlx_regs.sv
+++ b/rtl/dlx_regs.sv
@@ -266,6 +266,24 @@
   end
 
   // ===========================================================================
+  // Poisoned-line flag
+  // ===========================================================================
+
+  logic poisoned_line;
+
+  // A poisoned release in the cycle of a clearing write leaves the flag set,
+  // so that no poisoned line goes unreported.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      poisoned_line <= 1'b0;
+    end else if (count_poison) begin
+      poisoned_line <= 1'b1;
+    end else if (write_strobe && word_address == ADDR_STATUS && access_data[1]) begin
+      poisoned_line <= 1'b0;
+    end
+  end
+
+  // ===========================================================================
   // Counters
   // ===========================================================================
 
@@ -313,7 +331,7 @@
       ADDR_CTRL:          read_value = {30'd0, correct_enable, link_enable};
       ADDR_QUIET:         read_value = {16'd0, quiet_cycles};
       ADDR_STALL_TIMEOUT: read_value = {16'd0, stall_timeout};
-      ADDR_STATUS:        read_value = {8'd0, lnk_ack_seq, head, 7'd0, lnk_up};
+      ADDR_STATUS:        read_value = {8'd0, lnk_ack_seq, head, 6'd0, poisoned_line, lnk_up};
       default: begin
         for (int c = 0; c < COUNTERS; c++) begin
           if (word_address == ADDR_COUNTERS + REG_ADDR_BITS'(4 * c)) begin
