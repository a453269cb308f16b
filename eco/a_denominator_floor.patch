--- a/rtl/recip.v
+++ b/rtl/recip.v
@@ -57,8 +57,16 @@
     end
   end
 
-  // The stage after the input register only complements d and tests it for zero, which keeps room
-  // for a later floor on d there. The increment of a negative d follows in the next stage.
+  // denominator floor, 0.25 in Q14.18
+  // A signed d below the floor has its sign bit set or bits 30:16 clear, so negative and zero
+  // denominators take the floor too.
+  localparam [31:0] FLOOR = 32'h0001_0000;
+
+  wire        below_floor = denominator_held[31] | (denominator_held[30:16] == 15'd0);
+  wire [31:0] denominator_floored = below_floor ? FLOOR : denominator_held;
+
+  // The stage after the input register only complements d and tests it for zero. The increment of a
+  // negative d follows in the next stage.
   reg        negative;
   reg        zero;
   reg [30:0] complement;
@@ -66,9 +74,9 @@
 
   always @(posedge clk) begin
     if (step == 4'd1) begin
-      negative <= denominator_held[31];
-      zero <= (denominator_held == 32'd0);
-      complement <= denominator_held[30:0] ^ {31{denominator_held[31]}};
+      negative <= denominator_floored[31];
+      zero <= (denominator_floored == 32'd0);
+      complement <= denominator_floored[30:0] ^ {31{denominator_floored[31]}};
     end
   end
 
