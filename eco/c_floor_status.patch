--- a/rtl/est.v
+++ b/rtl/est.v
@@ -38,7 +38,8 @@
 
   output wire        cov_overflow,
   output wire [15:0] upd_interval,
-  output wire [15:0] upd_cycles
+  output wire [15:0] upd_cycles,
+  output wire        below_floor
 );
 
   // clock, running from start until the swap request
@@ -439,7 +440,8 @@
     .denominator_valid (result_valid_1 && (result_mode_1 == 3'd2)),
     .denominator       (denominator),
     .y_signed          (y_signed),
-    .position          (reciprocal_position)
+    .position          (reciprocal_position),
+    .below_floor       (below_floor)
   );
 
   // covariance banks: entry t in bank t mod 4 at address t div 4, copies A and B
--- a/rtl/recip.v
+++ b/rtl/recip.v
@@ -9,7 +9,8 @@
   input  wire        denominator_valid,
   input  wire [31:0] denominator,
   output reg  [17:0] y_signed,
-  output wire [4:0]  position
+  output wire [4:0]  position,
+  output wire        below_floor
 );
 
   // seed table, computed by a constant function: nearest integer to 2^24 / (129 + 2*index)
@@ -62,7 +63,7 @@
   // denominators take the floor too.
   localparam [31:0] FLOOR = 32'h0001_0000;
 
-  wire        below_floor = denominator_held[31] | (denominator_held[30:16] == 15'd0);
+  assign below_floor = denominator_held[31] | (denominator_held[30:16] == 15'd0);
   wire [31:0] denominator_floored = below_floor ? FLOOR : denominator_held;
 
   // The stage after the input register only complements d and tests it for zero. The increment of a
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -46,6 +46,7 @@
   input  wire        est_swap,
   input  wire        est_cov_overflow,
   input  wire [15:0] est_update_interval,
+  input  wire        est_below_floor,
   input  wire [15:0] est_update_cycles,
 
   // capture
@@ -88,7 +89,9 @@
   localparam [7:0] ADDRESS_UPD_CYCLES = 8'h0D;
   localparam [7:0] ADDRESS_COEF = 8'h40;
   localparam [7:0] ADDRESS_COEF_END = ADDRESS_COEF + 2*N;
-  localparam [15:0] CAP_VALUE = 16'hD100 + M;
+  // revision number in CAP bits 7:4
+  localparam [3:0] REVISION = 4'd1;
+  localparam [15:0] CAP_VALUE = 16'hD100 + {8'd0, REVISION, 4'd0} + M;
 
   localparam [2:0] LOOP_OFF = 3'd0;
   localparam [2:0] LOOP_SETTLE = 3'd1;
@@ -293,7 +296,11 @@
     end
   end
 
-  wire [15:0] status_word = {clip_flag, 1'b0, sticky, 1'b0, hold, fresh_b, fresh_a, last_set, est_owns, est_busy, capture_busy};
+  // FLOOR, live. The held d has no reset, so FLOOR reads 0 until an update interval has been
+  // measured since reset.
+  wire floor_status = est_below_floor & (est_update_interval != 16'd0);
+
+  wire [15:0] status_word = {clip_flag, 1'b0, sticky, floor_status, hold, fresh_b, fresh_a, last_set, est_owns, est_busy, capture_busy};
 
   // readback requests: {capture, address or first word, set, memory, count}
   localparam ENTRY = 20;
--- a/rtl/txdpd.v
+++ b/rtl/txdpd.v
@@ -200,6 +200,7 @@
   wire        est_cov_overflow;
   wire [15:0] est_update_interval;
   wire [15:0] est_update_cycles;
+  wire        est_below_floor;
   wire        capture_start;
   wire        capture_start_set;
   wire        capture_abort;
@@ -246,6 +247,7 @@
     .est_swap               (est_swap),
     .est_cov_overflow       (est_cov_overflow),
     .est_update_interval    (est_update_interval),
+    .est_below_floor        (est_below_floor),
     .est_update_cycles      (est_update_cycles),
     .capture_start          (capture_start),
     .capture_start_set      (capture_start_set),
@@ -333,7 +335,8 @@
     .swap_req     (est_swap),
     .cov_overflow (est_cov_overflow),
     .upd_interval (est_update_interval),
-    .upd_cycles   (est_update_cycles)
+    .upd_cycles   (est_update_cycles),
+    .below_floor  (est_below_floor)
   );
 
 endmodule
