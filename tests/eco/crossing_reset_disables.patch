diff -ruN a/rtl/ubr_engine.sv b/rtl/ubr_engine.sv
--- a/rtl/ubr_engine.sv
+++ b/rtl/ubr_engine.sv
@@ -324,7 +324,7 @@
 
   ubr_reconfig u_reconfig (
     .clk              (core_clk),
-    .srst_n           (core_srst_n),
+    .srst_n           (core_srst_n && !cmd_xrst),
     .scan_en          (scan_en),
     .ctrl_write       (ctrl_write),
     .tune_write       (tune_write),
