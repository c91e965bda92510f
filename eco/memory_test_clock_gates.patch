diff -ruN a/rtl/ubr_engine.sv b/rtl/ubr_engine.sv
--- a/rtl/ubr_engine.sv
+++ b/rtl/ubr_engine.sv
@@ -94,6 +94,7 @@
   logic [7:0]  table_addr;
   logic [31:0] table_data;
 
+  logic        test_active;
   logic        test_select;
   logic        test_hold;
   logic        test_read;
@@ -110,12 +111,14 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (nco_read),
     .read_addr  (nco_read_addr),
     .write_en   (nco_write),
     .write_addr (table_addr),
     .write_data (table_data),
     .read_data  (nco_data),
+    .test_active   (test_active),
     .test_select   (test_select),
     .test_hold     (test_hold),
     .test_read     (test_read),
@@ -133,12 +136,14 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (coef_read[0]),
     .read_addr  (coef_read_addr),
     .write_en   (coef_write_lo[0]),
     .write_addr (table_addr),
     .write_data (table_data),
     .read_data  (coef_data_lo[0]),
+    .test_active   (test_active),
     .test_select   (test_select),
     .test_hold     (test_hold),
     .test_read     (test_read),
@@ -156,12 +161,14 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (coef_read[0]),
     .read_addr  (coef_read_addr),
     .write_en   (coef_write_hi[0]),
     .write_addr (table_addr),
     .write_data (table_data),
     .read_data  (coef_data_hi[0]),
+    .test_active   (test_active),
     .test_select   (test_select),
     .test_hold     (test_hold),
     .test_read     (test_read),
@@ -179,12 +186,14 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (coef_read[1]),
     .read_addr  (coef_read_addr),
     .write_en   (coef_write_lo[1]),
     .write_addr (table_addr),
     .write_data (table_data),
     .read_data  (coef_data_lo[1]),
+    .test_active   (test_active),
     .test_select   (test_select),
     .test_hold     (test_hold),
     .test_read     (test_read),
@@ -202,12 +211,14 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (coef_read[1]),
     .read_addr  (coef_read_addr),
     .write_en   (coef_write_hi[1]),
     .write_addr (table_addr),
     .write_data (table_data),
     .read_data  (coef_data_hi[1]),
+    .test_active   (test_active),
     .test_select   (test_select),
     .test_hold     (test_hold),
     .test_read     (test_read),
@@ -225,12 +236,14 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (ramp_read),
     .read_addr  (ramp_read_addr),
     .write_en   (ramp_write),
     .write_addr (table_addr),
     .write_data (table_data[15:0]),
     .read_data  (ramp_data),
+    .test_active   (test_active),
     .test_select   (test_select),
     .test_hold     (test_hold),
     .test_read     (test_read),
@@ -355,12 +368,14 @@
     .clk              (core_clk),
     .srst_n           (core_srst_n),
     .scan_mode        (scan_mode),
+    .scan_en          (scan_en),
     .mbist_start      (mbist_start),
     .test_request     (test_request),
     .enabled          (enabled),
     .drained          (drained),
     .fade_active      (fade_active),
     .test_hold_writes (test_hold_writes),
+    .test_active      (test_active),
     .test_select      (test_select),
     .test_hold        (test_hold),
     .test_read        (test_read),
diff -ruN a/rtl/ubr_mbist.sv b/rtl/ubr_mbist.sv
--- a/rtl/ubr_mbist.sv
+++ b/rtl/ubr_mbist.sv
@@ -8,6 +8,7 @@
   input  logic                         clk,
   input  logic                         srst_n,
   input  logic                         scan_mode,
+  input  logic                         scan_en,
 
   // Requests
   input  logic                         mbist_start,
@@ -20,6 +21,7 @@
   output logic                         test_hold_writes,
 
   // Broadcast to the memory wrappers
+  output logic                         test_active,
   output logic                         test_select,
   output logic                         test_hold,
   output logic                         test_read,
@@ -114,6 +116,32 @@
   assign test_hold_writes = running || take;
 
   // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  // Every register below the request inputs is clocked only while a test
+  // runs, on a request, and in reset and test mode, which are the only
+  // cycles in which any of them changes. The wrappers' test registers are
+  // clocked from the cycle after a test is taken until the cycle after it
+  // ends, one cycle behind the broadcast registers that they follow.
+  logic sequence_clk;
+
+  ubr_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (running | request | ~srst_n | scan_mode),
+    .test_enable (scan_en),
+    .gated_clk   (sequence_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      test_active <= 1'b0;
+    end else begin
+      test_active <= take || running;
+    end
+  end
+
+  // ==========================================================================
   // Sequencer
   // ==========================================================================
 
@@ -133,7 +161,7 @@
   assign last_op      = !pair || second;
   assign last_element = element == 3'd5;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (!srst_n || scan_mode) begin
       state      <= SEQ_IDLE;
       background <= BACKGROUND_SOLID;
@@ -246,7 +274,7 @@
   assign select_next = take || state == SEQ_LEAD || access || (state == SEQ_TRAIL && count == TRAIL_SELECT);
   assign hold_next   = take || state == SEQ_LEAD || access || (state == SEQ_TRAIL && count <= TRAIL_HOLD);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (!srst_n || scan_mode) begin
       test_select <= 1'b0;
       test_hold   <= 1'b0;
@@ -260,7 +288,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     test_addr <= address;
     test_data <= access_value;
     test_mask <= access_mask;
@@ -278,7 +306,7 @@
   logic [1:0] expect_delayed [2];
   logic [7:0] addr_delayed   [4];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (!srst_n || scan_mode) begin
       check_delayed <= '0;
     end else begin
@@ -286,7 +314,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     expect_delayed[0] <= test_data;
     expect_delayed[1] <= expect_delayed[0];
     addr_delayed[0]   <= test_addr;
@@ -323,7 +351,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (!srst_n) begin
       done    <= 1'b0;
       fail    <= 1'b0;
diff -ruN a/rtl/ubr_sram_256x16.sv b/rtl/ubr_sram_256x16.sv
--- a/rtl/ubr_sram_256x16.sv
+++ b/rtl/ubr_sram_256x16.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        srst_n,
   input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        read_en,
   input  logic [7:0]  read_addr,
   input  logic        write_en,
@@ -13,6 +14,7 @@
   input  logic [15:0] write_data,
   output logic [15:0] read_data,
   // Memory test
+  input  logic        test_active,
   input  logic        test_select,
   input  logic        test_hold,
   input  logic        test_read,
@@ -54,6 +56,19 @@
     pin_data <= write_data;
   end
 
+  // Test clock
+  // The test registers are clocked only from the first cycle of a test
+  // until the cycle after its end, and in reset and test mode. Their
+  // values in between are those of an idle test port.
+  logic test_clk;
+
+  ubr_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (test_active | ~srst_n | scan_mode),
+    .test_enable (scan_en),
+    .gated_clk   (test_clk)
+  );
+
   // Test port registers
   // Each data and mask bus is driven by its two code registers, odd and
   // even bits.
@@ -67,7 +82,7 @@
   logic [1:0]  test_mask_pin;
   logic [1:0]  test_expect_pin;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     if (!srst_n) begin
       test_select_pin <= 1'b0;
       test_hold_pin   <= 1'b0;
@@ -83,7 +98,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     test_addr_pin   <= test_addr;
     test_data_pin   <= test_data;
     test_mask_pin   <= test_mask;
@@ -140,7 +155,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     if (!srst_n) begin
       test_fail <= 1'b0;
     end else begin
@@ -148,7 +163,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     test_fail_bit <= lowest;
   end
 
diff -ruN a/rtl/ubr_sram_256x32.sv b/rtl/ubr_sram_256x32.sv
--- a/rtl/ubr_sram_256x32.sv
+++ b/rtl/ubr_sram_256x32.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        srst_n,
   input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        read_en,
   input  logic [7:0]  read_addr,
   input  logic        write_en,
@@ -13,6 +14,7 @@
   input  logic [31:0] write_data,
   output logic [31:0] read_data,
   // Memory test
+  input  logic        test_active,
   input  logic        test_select,
   input  logic        test_hold,
   input  logic        test_read,
@@ -54,6 +56,19 @@
     pin_data <= write_data;
   end
 
+  // Test clock
+  // The test registers are clocked only from the first cycle of a test
+  // until the cycle after its end, and in reset and test mode. Their
+  // values in between are those of an idle test port.
+  logic test_clk;
+
+  ubr_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (test_active | ~srst_n | scan_mode),
+    .test_enable (scan_en),
+    .gated_clk   (test_clk)
+  );
+
   // Test port registers
   // Each data and mask bus is driven by its two code registers, odd and
   // even bits.
@@ -67,7 +82,7 @@
   logic [1:0]  test_mask_pin;
   logic [1:0]  test_expect_pin;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     if (!srst_n) begin
       test_select_pin <= 1'b0;
       test_hold_pin   <= 1'b0;
@@ -83,7 +98,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     test_addr_pin   <= test_addr;
     test_data_pin   <= test_data;
     test_mask_pin   <= test_mask;
@@ -140,7 +155,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     if (!srst_n) begin
       test_fail <= 1'b0;
     end else begin
@@ -148,7 +163,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     test_fail_bit <= lowest;
   end
 
