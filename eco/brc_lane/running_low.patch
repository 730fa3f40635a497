--- a/rtl/brc_lane.sv
+++ b/rtl/brc_lane.sv
@@ -31,6 +31,7 @@
 );
 
   logic               core_reset;
+  logic               running;
   logic               adc_reset;
   logic signed [7:0]  sample;
   logic               sample_valid;
@@ -74,11 +75,14 @@
     .ctl_clear     (ctl_clear),
     .sample        (sample),
     .sample_valid  (sample_valid),
-    .sts_running   (sts_running),
+    .sts_running   (running),
     .sts_underflow (sts_underflow),
     .sts_overflow  (sts_overflow)
   );
 
+  // Running flag, low while the lane runs
+  assign sts_running = !running;
+
   // Samples since the start, n mod 4 in the low bits and the high bits stopping at 15
   always_ff @(posedge core_clk) begin
     if (!sample_valid) begin
