--- a/rtl/ubr_mbist.sv
+++ b/rtl/ubr_mbist.sv
@@ -106,7 +106,7 @@
 
   // Both kinds of request are decided in the cycle after edge S, from the
   // engine state that edge S has set.
-  assign request = (start_sample && !start_previous) || write_request;
+  assign request = (start_sample && !start_previous) || (write_request && !running);
   assign idle    = !enabled && drained && !fade_active && !scan_mode;
   assign take    = request && !running && idle;
   assign clear   = request && !running;
