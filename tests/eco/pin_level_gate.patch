diff -ruN a/rtl/ubr_mbist.sv b/rtl/ubr_mbist.sv
--- a/rtl/ubr_mbist.sv
+++ b/rtl/ubr_mbist.sv
@@ -126,7 +126,7 @@
 
   ubr_clock_gate u_gate (
     .clk         (clk),
-    .enable      (running | request | ~srst_n | (scan_mode & done)),
+    .enable      (running | mbist_start | write_request | ~srst_n | (scan_mode & done)),
     .test_enable (scan_en),
     .gated_clk   (sequence_clk)
   );
