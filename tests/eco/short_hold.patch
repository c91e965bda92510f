diff -ruN a/rtl/ubr_mbist.sv b/rtl/ubr_mbist.sv
--- a/rtl/ubr_mbist.sv
+++ b/rtl/ubr_mbist.sv
@@ -56,7 +56,7 @@
   // Cycles after the last access: selection held, released, functional
   // enables held, and the end with the last compare result
   localparam logic [7:0] TRAIL_SELECT = 8'd0;
-  localparam logic [7:0] TRAIL_HOLD   = 8'd2;
+  localparam logic [7:0] TRAIL_HOLD   = 8'd1;
   localparam logic [7:0] TRAIL_END    = 8'd4;
 
   typedef enum logic [1:0] {
