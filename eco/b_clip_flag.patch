--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -64,6 +64,7 @@
   input  wire [31:0] readback_data,
 
   // status stream
+  input  wire        sample_clip,
   output reg  [31:0] status_data,
   output reg         status_valid,
   output reg         status_last
@@ -281,7 +282,18 @@
     end
   end
 
-  wire [15:0] status_word = {2'b00, sticky, 1'b0, hold, fresh_b, fresh_a, last_set, est_owns, est_busy, capture_busy};
+  // sticky clip flag, bit 15, cleared by a read like the other sticky bits
+  reg clip_flag;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      clip_flag <= 1'b0;
+    end else begin
+      clip_flag <= (clip_flag & ~status_read) | sample_clip;
+    end
+  end
+
+  wire [15:0] status_word = {clip_flag, 1'b0, sticky, 1'b0, hold, fresh_b, fresh_a, last_set, est_owns, est_busy, capture_busy};
 
   // readback requests: {capture, address or first word, set, memory, count}
   localparam ENTRY = 20;
--- a/rtl/txdpd.v
+++ b/rtl/txdpd.v
@@ -135,7 +135,7 @@
     .sum_im    (sum_im)
   );
 
-  // saturator clip, for a sticky flag in a later revision
+  // saturator clip, for the sticky flag in STATUS
   wire sample_clip;
 
   sat u_sat (
@@ -260,6 +260,7 @@
     .readback_address       (readback_address),
     .readback_grant         (readback_grant),
     .readback_data          (readback_data),
+    .sample_clip            (sample_clip),
     .status_data            (status_data),
     .status_valid           (status_valid),
     .status_last            (status_last)
