diff -ruN a/rtl/ubr_engine.sv b/rtl/ubr_engine.sv
--- a/rtl/ubr_engine.sv
+++ b/rtl/ubr_engine.sv
@@ -110,6 +110,7 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (nco_read),
     .read_addr  (nco_read_addr),
     .write_en   (nco_write),
@@ -133,6 +134,7 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (coef_read[0]),
     .read_addr  (coef_read_addr),
     .write_en   (coef_write_lo[0]),
@@ -156,6 +158,7 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (coef_read[0]),
     .read_addr  (coef_read_addr),
     .write_en   (coef_write_hi[0]),
@@ -179,6 +182,7 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (coef_read[1]),
     .read_addr  (coef_read_addr),
     .write_en   (coef_write_lo[1]),
@@ -202,6 +206,7 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (coef_read[1]),
     .read_addr  (coef_read_addr),
     .write_en   (coef_write_hi[1]),
@@ -225,6 +230,7 @@
     .clk        (core_clk),
     .srst_n     (core_srst_n),
     .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .read_en    (ramp_read),
     .read_addr  (ramp_read_addr),
     .write_en   (ramp_write),
@@ -355,6 +361,7 @@
     .clk              (core_clk),
     .srst_n           (core_srst_n),
     .scan_mode        (scan_mode),
+    .scan_en          (scan_en),
     .mbist_start      (mbist_start),
     .test_request     (test_request),
     .enabled          (enabled),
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
@@ -114,6 +115,23 @@
   assign test_hold_writes = running || take;
 
   // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  // Every register below the request inputs is clocked only while a test
+  // runs, on a request, in reset, and while scan_mode clears a done flag,
+  // which are the only cycles in which any of them changes. scan_mode does
+  // not open the gate otherwise, so that scan capture tests the enable.
+  logic sequence_clk;
+
+  ubr_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (running | request | ~srst_n | (scan_mode & done)),
+    .test_enable (scan_en),
+    .gated_clk   (sequence_clk)
+  );
+
+  // ==========================================================================
   // Sequencer
   // ==========================================================================
 
@@ -133,7 +151,7 @@
   assign last_op      = !pair || second;
   assign last_element = element == 3'd5;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (!srst_n || scan_mode) begin
       state      <= SEQ_IDLE;
       background <= BACKGROUND_SOLID;
@@ -246,7 +264,7 @@
   assign select_next = take || state == SEQ_LEAD || access || (state == SEQ_TRAIL && count == TRAIL_SELECT);
   assign hold_next   = take || state == SEQ_LEAD || access || (state == SEQ_TRAIL && count <= TRAIL_HOLD);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (!srst_n || scan_mode) begin
       test_select <= 1'b0;
       test_hold   <= 1'b0;
@@ -260,7 +278,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     test_addr <= address;
     test_data <= access_value;
     test_mask <= access_mask;
@@ -278,7 +296,7 @@
   logic [1:0] expect_delayed [2];
   logic [7:0] addr_delayed   [4];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (!srst_n || scan_mode) begin
       check_delayed <= '0;
     end else begin
@@ -286,7 +304,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     expect_delayed[0] <= test_data;
     expect_delayed[1] <= expect_delayed[0];
     addr_delayed[0]   <= test_addr;
@@ -323,7 +341,7 @@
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
@@ -49,8 +50,31 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The macro reads its address only on an access and its data only on a
+  // write, so the address register is clocked only on a request and the
+  // data register only on a write request.
+  logic address_clk;
+  logic data_clk;
+
+  ubr_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (read_en | write_en),
+    .test_enable (scan_en),
+    .gated_clk   (address_clk)
+  );
+
+  ubr_clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (write_en),
+    .test_enable (scan_en),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
     pin_addr <= read_en ? read_addr : write_addr;
+  end
+
+  always_ff @(posedge data_clk) begin
     pin_data <= write_data;
   end
 
@@ -67,7 +91,21 @@
   logic [1:0]  test_mask_pin;
   logic [1:0]  test_expect_pin;
 
-  always_ff @(posedge clk) begin
+  // Test clock
+  // The test registers are clocked while the controller holds the
+  // functional port, until this slice has taken the release and cleared its
+  // compare flag, and in reset. Between tests they keep the values of an
+  // idle test port.
+  logic test_clk;
+
+  ubr_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (test_hold | test_hold_pin | test_fail | ~srst_n),
+    .test_enable (scan_en),
+    .gated_clk   (test_clk)
+  );
+
+  always_ff @(posedge test_clk) begin
     if (!srst_n) begin
       test_select_pin <= 1'b0;
       test_hold_pin   <= 1'b0;
@@ -83,7 +121,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     test_addr_pin   <= test_addr;
     test_data_pin   <= test_data;
     test_mask_pin   <= test_mask;
@@ -140,7 +178,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     if (!srst_n) begin
       test_fail <= 1'b0;
     end else begin
@@ -148,7 +186,7 @@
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
@@ -49,8 +50,31 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The macro reads its address only on an access and its data only on a
+  // write, so the address register is clocked only on a request and the
+  // data register only on a write request.
+  logic address_clk;
+  logic data_clk;
+
+  ubr_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (read_en | write_en),
+    .test_enable (scan_en),
+    .gated_clk   (address_clk)
+  );
+
+  ubr_clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (write_en),
+    .test_enable (scan_en),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
     pin_addr <= read_en ? read_addr : write_addr;
+  end
+
+  always_ff @(posedge data_clk) begin
     pin_data <= write_data;
   end
 
@@ -67,7 +91,21 @@
   logic [1:0]  test_mask_pin;
   logic [1:0]  test_expect_pin;
 
-  always_ff @(posedge clk) begin
+  // Test clock
+  // The test registers are clocked while the controller holds the
+  // functional port, until this slice has taken the release and cleared its
+  // compare flag, and in reset. Between tests they keep the values of an
+  // idle test port.
+  logic test_clk;
+
+  ubr_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (test_hold | test_hold_pin | test_fail | ~srst_n),
+    .test_enable (scan_en),
+    .gated_clk   (test_clk)
+  );
+
+  always_ff @(posedge test_clk) begin
     if (!srst_n) begin
       test_select_pin <= 1'b0;
       test_hold_pin   <= 1'b0;
@@ -83,7 +121,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     test_addr_pin   <= test_addr;
     test_data_pin   <= test_data;
     test_mask_pin   <= test_mask;
@@ -140,7 +178,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     if (!srst_n) begin
       test_fail <= 1'b0;
     end else begin
@@ -148,7 +186,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge test_clk) begin
     test_fail_bit <= lowest;
   end
 
