// ============================================================================
// fail_term_proof.sv : proof harness for the 256x32 test gate's fail term
// ============================================================================
//
// The test gate of a 256x32 wrapper opens on test_hold, test_hold_pin,
// test_fail and the reset. A copy without the test_fail term passes every
// bench. This harness proves that, in functional mode (scan_mode and
// scan_en low) and from a core reset on, the compare flag is never set
// while the rest of the enable is low. The term then never decides an edge
// of the test clock, and the copy without it behaves the same from the
// first reset. Before that reset, and after scan_mode stops a test, the
// interface specification (8.5) leaves the results undefined.
//
// The controller and one wrapper are wired as in the top. Every other
// input is free at every edge: the requests, the engine state, the
// functional port, the other wrappers' compare results and the macro's
// read data, so the proof holds for any behaviour of the rest of the block.

module ubr_fail_term_proof
  import ubr_pkg::*;
(
  input logic                         clk,
  input logic                         srst_n,
  input logic                         mbist_start,
  input logic                         test_request,
  input logic                         enabled,
  input logic                         drained,
  input logic                         fade_active,
  input logic [TEST_MEMORIES-1:0]     other_fail,
  input logic [5*TEST_MEMORIES-1:0]   other_fail_bit,
  input logic                         read_en,
  input logic [7:0]                   read_addr,
  input logic                         write_en,
  input logic [7:0]                   write_addr,
  input logic [31:0]                  write_data
);

  // The wrapper under proof takes the place of the first coefficient memory
  localparam int SLOT = 1;

  logic                         test_hold_writes;
  logic                         test_select;
  logic                         test_hold;
  logic                         test_read;
  logic                         test_write;
  logic [7:0]                   test_addr;
  logic [1:0]                   test_data;
  logic [1:0]                   test_mask;
  logic                         test_check;
  logic [1:0]                   test_expect;
  logic [TEST_MEMORIES-1:0]     test_fail;
  logic [4:0]                   test_fail_bit [TEST_MEMORIES];
  logic [MBIST_STATUS_BITS-1:0] test_status;
  logic [MBIST_RECORD_BITS-1:0] test_record;
  logic                         mbist_done;
  logic                         mbist_fail;
  logic                         wrapper_fail;
  logic [4:0]                   wrapper_fail_bit;
  logic [31:0]                  read_data;

  always_comb begin
    test_fail       = other_fail;
    test_fail[SLOT] = wrapper_fail;
    for (int memory = 0; memory < TEST_MEMORIES; memory++) begin
      test_fail_bit[memory] = other_fail_bit[5*memory +: 5];
    end
    test_fail_bit[SLOT] = wrapper_fail_bit;
  end

  ubr_mbist u_mbist (
    .clk              (clk),
    .srst_n           (srst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .mbist_start      (mbist_start),
    .test_request     (test_request),
    .enabled          (enabled),
    .drained          (drained),
    .fade_active      (fade_active),
    .test_hold_writes (test_hold_writes),
    .test_select      (test_select),
    .test_hold        (test_hold),
    .test_read        (test_read),
    .test_write       (test_write),
    .test_addr        (test_addr),
    .test_data        (test_data),
    .test_mask        (test_mask),
    .test_check       (test_check),
    .test_expect      (test_expect),
    .test_fail        (test_fail),
    .test_fail_bit    (test_fail_bit),
    .test_status      (test_status),
    .test_record      (test_record),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  ubr_sram_256x32 u_wrapper (
    .clk           (clk),
    .srst_n        (srst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .read_data     (read_data),
    .test_select   (test_select),
    .test_hold     (test_hold),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .test_mask     (test_mask),
    .test_check    (test_check),
    .test_expect   (test_expect),
    .test_fail     (wrapper_fail),
    .test_fail_bit (wrapper_fail_bit)
  );

  // The proof starts in a core reset: the reset is low until the first
  // clock edge has passed.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!srst_n);
    end
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // At every edge after the first reset, a set compare flag comes with
  // another open term of the test gate's enable.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      fail_term_covered : assert (!wrapper_fail || test_hold || u_wrapper.test_hold_pin || !srst_n);
    end
  end

endmodule
