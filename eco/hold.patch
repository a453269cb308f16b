HOLD as a register of its own, set by an accepted shadow write and cleared by firmware's swap or reset

--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -156,14 +156,18 @@
   reg        fresh_a;
   reg        fresh_b;
   reg        swapped_in_capture;
+  reg        hold;
 
   wire any_swap = firmware_swap | est_swap;
   wire in_progress = capture_busy | est_busy;
   wire abort = firmware_accepted & in_progress;
   wire last_fresh = last_set ? fresh_b : fresh_a;
   wire manual = write_ctrl & ~command_data[0];
-  wire manual_capture = manual & command_data[1] & ~in_progress;
-  wire manual_estimate = manual & command_data[2] & ~est_busy;
+  wire manual_capture = manual & command_data[1] & ~hold & ~in_progress;
+  wire manual_estimate = manual & command_data[2] & ~hold & ~est_busy;
+  // While HOLD is set the loop control runs as with LOOP clear, and firmware's swap both clears HOLD
+  // and restarts the loop with the settle delay.
+  wire loop_run = loop_enable & ~(hold & ~firmware_swap);
   wire loop_capture = (loop_state == LOOP_SETTLE) & (settle_count == 16'd0) & ~in_progress & ~firmware_accepted & ~any_swap;
   wire loop_estimate = (loop_state == LOOP_CAPTURE) & capture_done & ~firmware_accepted;
   wire capture_completed = capture_done & ~firmware_accepted;
@@ -179,7 +183,7 @@
     if (reset) begin
       loop_state <= LOOP_OFF;
       settle_count <= 16'd0;
-    end else if (~loop_enable) begin
+    end else if (~loop_run) begin
       loop_state <= LOOP_OFF;
     end else if (shadow_request & ~est_owns) begin
       loop_state <= LOOP_HOLD;
@@ -209,6 +213,17 @@
     end
   end
 
+  // HOLD lasts from an accepted shadow write to firmware's swap, whatever LOOP does
+  always @(posedge clk) begin
+    if (reset) begin
+      hold <= 1'b0;
+    end else if (firmware_swap) begin
+      hold <= 1'b0;
+    end else if (firmware_write) begin
+      hold <= 1'b1;
+    end
+  end
+
   always @(posedge clk) begin
     if (reset) begin
       next_set <= 1'b0;
@@ -266,7 +281,6 @@
     end
   end
 
-  wire hold = loop_state == LOOP_HOLD;
   wire [15:0] status_word = {2'b00, sticky, 1'b0, hold, fresh_b, fresh_a, last_set, est_owns, est_busy, capture_busy};
 
   // readback requests: {capture, address or first word, set, memory, count}
