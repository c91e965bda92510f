diff -ruN a/rtl/ubr_mbist.sv b/rtl/ubr_mbist.sv
--- a/rtl/ubr_mbist.sv
+++ b/rtl/ubr_mbist.sv
@@ -109,7 +109,7 @@
   assign request = (start_sample && !start_previous) || write_request;
   assign idle    = !enabled && drained && !fade_active && !scan_mode;
   assign take    = request && !running && idle;
-  assign clear   = request && !running;
+  assign clear   = request && !test_hold;
 
   // A write executed in the cycle that takes a test is already dropped
   assign test_hold_writes = running || take;
