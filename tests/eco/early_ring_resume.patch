diff -ruN a/rtl/ubr_xrst.sv b/rtl/ubr_xrst.sv
--- a/rtl/ubr_xrst.sv
+++ b/rtl/ubr_xrst.sv
@@ -72,8 +72,8 @@
     ring_ack <= ring_clear;
   end
 
-  // Acceptance resumes only after the core side has left its own reset.
-  assign ring_hold = flag_ring | core_ack_ring;
+  // Acceptance resumes once the released flag has crossed back.
+  assign ring_hold = flag_ring;
 
   // Core side
   ubr_sync #(
