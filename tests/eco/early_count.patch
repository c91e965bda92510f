diff -ruN a/rtl/ubr_regs.sv b/rtl/ubr_regs.sv
--- a/rtl/ubr_regs.sv
+++ b/rtl/ubr_regs.sv
@@ -123,7 +123,7 @@
   logic       busy_write;
   logic       mbist_counted;
 
-  assign busy_write = execute && (cmd_addr == ADDR_CTRL || cmd_addr == ADDR_TUNE_REQ);
+  assign busy_write = execute && (cmd_addr == ADDR_CTRL || cmd_addr == ADDR_TUNE_REQ || cmd_addr == ADDR_MBIST_CTRL);
 
   always_ff @(posedge clk) begin
     if (!srst_n) begin
@@ -137,7 +137,7 @@
     if (!srst_n || cmd_xrst) begin
       executed <= '0;
     end else begin
-      executed <= executed + 4'(busy_write) + 4'(mbist_counted);
+      executed <= executed + 4'(busy_write);
     end
   end
 
