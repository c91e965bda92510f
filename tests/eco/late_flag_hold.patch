diff -ruN a/rtl/ubr_xrst.sv b/rtl/ubr_xrst.sv
--- a/rtl/ubr_xrst.sv
+++ b/rtl/ubr_xrst.sv
@@ -22,6 +22,7 @@
   logic core_ack;
   logic core_ack_ring;
   logic ring_ack;
+  logic hold_seen;
 
   assign any_rst_n = ring_rst_n & core_rst_n;
 
@@ -73,7 +74,12 @@
   end
 
   // Acceptance resumes only after the core side has left its own reset.
-  assign ring_hold = flag_ring | core_ack_ring;
+  // The hold takes effect one ring edge after the flag is seen.
+  always_ff @(posedge ring_clk) begin
+    hold_seen <= flag_ring | core_ack_ring;
+  end
+
+  assign ring_hold = (flag_ring | core_ack_ring) & hold_seen;
 
   // Core side
   ubr_sync #(
