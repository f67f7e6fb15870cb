--- a/rtl/crx_lane_gradient.v
+++ b/rtl/crx_lane_gradient.v
@@ -31,6 +31,9 @@
   // Booth digits whose one and two selects also pick the error of the arm,
   // ex for xx and xy, ey for yx and yy, and are all low when the window is
   // not usable. A zero row set gives a zero gradient.
+  // A window with a full-scale sample leaves stage 1 as not usable, which
+  // zeroes its gradient as a zero error would, without touching the error
+  // path of cycle 5.
   reg                 valid_1;
   reg                 valid_2;
   reg                 valid_3;
@@ -47,6 +50,21 @@
   reg [12*TAPS-1:0]   window_3;
   reg [30*TAPS-1:0]   digits_4;         // sample s, digit j: 15 s + 5 j + {negative, two ey, two ex, one ey, one ex}
 
+  // FULL-SCALE FLAG (stage 1)
+  wire [4*TAPS-1:0] full_scale_sample;
+  wire              full_scale_1;
+
+  genvar window_sample;
+  generate
+    for (window_sample = 0; window_sample < 4 * TAPS; window_sample = window_sample + 1) begin : full_scale
+      wire [5:0] value = window_1[6*window_sample +: 6];
+
+      assign full_scale_sample[window_sample] = (value == 6'b011111) | (value == 6'b100000);
+    end
+  endgenerate
+
+  assign full_scale_1 = |full_scale_sample;
+
   always @(posedge clk) begin
     if (reset) begin
       valid_1 <= 1'b0;
@@ -62,7 +80,7 @@
       valid_3 <= valid_2;
       valid_4 <= valid_3;
       usable_1 <= window_valid & ~window_splice;
-      usable_2 <= usable_1;
+      usable_2 <= usable_1 & ~full_scale_1;
       usable_3 <= usable_2;
     end
   end
