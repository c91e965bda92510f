// ============================================================================
// ubr_gate_restart_tb.sv : memory test restarts after every gap
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Test port monitor, bound into every macro model
// ============================================================================

package ubr_port_monitor_pkg;

  // Per memory number, since the last clear
  logic        selected   [6];
  int          selections [6];
  int          accesses   [6];
  int          violations [6];
  int          writes     [6];
  logic [7:0]  write_addr [6];
  logic [31:0] write_data [6];

  function automatic void clear_counts();
    foreach (selections[m]) begin
      selections[m] = 0;
      accesses[m]   = 0;
      violations[m] = 0;
      writes[m]     = 0;
    end
  endfunction

endpackage

// An access of either port at the edge that changes the selection, or at
// the edge before or after it, counts as a violation.
module ubr_port_monitor (
  input logic        clock,
  input logic        select,
  input logic        test_access,
  input logic        access,
  input logic        write,
  input logic [7:0]  address,
  input logic [31:0] data
);

  import ubr_sram_fault_pkg::*;
  import ubr_port_monitor_pkg::*;

  int   memory;
  logic select_last  = 1'b0;
  logic access_last  = 1'b0;
  logic changed_last = 1'b0;

  initial memory = memory_number($sformatf("%m"));

  always @(posedge clock) begin
    logic changed;
    changed = select !== select_last;
    if (memory >= 0) begin
      if (select === 1'b1 && select_last === 1'b0)
        selections[memory]++;
      if (test_access === 1'b1)
        accesses[memory]++;
      if ((changed && (access === 1'b1 || access_last === 1'b1)) || (changed_last && access === 1'b1))
        violations[memory]++;
      if (write === 1'b1) begin
        writes[memory]++;
        write_addr[memory] = address;
        write_data[memory] = data;
      end
      selected[memory] = select;
    end
    select_last  = select;
    access_last  = access;
    changed_last = changed;
  end

endmodule

// Both macros are built on the same model, which takes the monitor
bind ubr_sram_model ubr_port_monitor u_port_monitor (
  .clock       (A_CLK),
  .select      (A_BIST_EN),
  .test_access (A_BIST_EN & A_BIST_MEN & (A_BIST_WEN | A_BIST_REN)),
  .access      ((A_MEN & (A_WEN | A_REN)) | (A_BIST_MEN & (A_BIST_WEN | A_BIST_REN))),
  .write       (~A_BIST_EN & A_MEN & A_WEN),
  .address     (A_ADDR),
  .data        (32'(A_DIN))
);

// ============================================================================
// Bench
// ============================================================================

module ubr_gate_restart_tb;

  import ubr_sram_fault_pkg::*;
  import ubr_port_monitor_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS    = ubr_pkg::SCAN_CHAINS;
  localparam real CORE_HALF = 3.76;
  localparam real RING_HALF = 20.0;

  // Pin windows, in core edges after S
  localparam int PINS_CLEAR = 3;
  localparam int DONE_FIRST = 7941;
  localparam int DONE_LAST  = 7957;

  // Test port use of every memory in one test
  localparam int TEST_ACCESSES = 7936;

  // Start of each later test, in core edges after mbist_done rises. From
  // gap 2 on, mbist_start is lowered once mbist_done is seen high. Gaps 0
  // and 1 start a test in the first and second cycle after the test's gates
  // close, which needs mbist_start lowered before mbist_done rises, at an
  // edge timed from the first test's length. The three earliest gaps run
  // twice, once after a failed and once after a passed test.
  localparam int TESTS          = 18;
  localparam int GAPS [2:TESTS] = '{2, 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 0, 1, 2};
  localparam int GAP_LAST       = 13;

  // From this test on, mbist_start is high at edge S only
  localparam int PULSED_FROM = 16;

  // The last test meets a second request at the edge before the one at
  // which done rises. That is the test's last edge, so the request must be
  // refused and the test run on.
  localparam int LATE_REQUEST = 2;

  // The core is out of reset by the fifth edge after core_rst_n rises, so
  // the first test starts at the sixth.
  localparam int RESET_CYCLES      = 10;
  localparam int RING_RESET_CYCLES = 4;
  localparam int START_AFTER_RESET = 6;

  `include "ubr_ring_registers.svh"

  // One table word per memory after the sweep, in memory order. Bank 0 is
  // active after the core reset, so the active writes reach memories 1 and
  // 2 and the shadow writes memories 3 and 4.
  localparam logic [11:0] TABLE_ADDR [6] = '{12'h1A5, 12'h63C, 12'h7C3, 12'h45A, 12'h5E1, 12'h21E};
  localparam logic [31:0] TABLE_DATA [6] = '{32'h5A0F_C3E1, 32'h1234_8765, 32'hFEDC_0BA9, 32'h0F1E_2D3C,
                                            32'h8421_7BDE, 32'h0000_B44D};

  // Ring waits, in ring cycles
  localparam int STATUS_WAIT = 8;
  localparam int FRAME_WAIT  = 8;
  localparam int WRITE_WAIT  = 12;
  localparam int POLL_WAIT   = 48;
  localparam int POLLS       = 60;

  // Edges with both pins checked low after a request that clears them
  localparam int PIN_CHECKS = 16;

  localparam real TIMEOUT_NS = (real'(TESTS + 1) * (DONE_LAST + GAP_LAST + 8) + 400) * 2.0 * CORE_HALF
                             + real'(2 * POLLS + 40) * POLL_WAIT * 2.0 * RING_HALF;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic               core_clk       = 1'b0;
  logic               ring_clk       = 1'b0;
  logic               core_rst_n     = 1'b1;
  logic               ring_rst_n     = 1'b1;
  logic               chan_valid     = 1'b0;
  logic               chan_slot      = 1'b0;
  logic [11:0]        chan_i         = '0;
  logic [11:0]        chan_q         = '0;
  logic               stk_valid;
  logic               stk_slot;
  logic [13:0]        stk_i;
  logic [13:0]        stk_q;
  logic               ring_in_valid  = 1'b0;
  logic               ring_in_sof    = 1'b0;
  logic [15:0]        ring_in_data   = '0;
  logic               ring_out_valid;
  logic               ring_out_sof;
  logic [15:0]        ring_out_data;
  logic               scan_en        = 1'b0;
  logic               scan_mode      = 1'b0;
  logic [CHAINS-1:0]  scan_in        = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               mbist_start    = 1'b0;
  logic               mbist_done;
  logic               mbist_fail;

  ubr_engine dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  longint edge_count = 0;

  always @(posedge core_clk)
    edge_count++;

  // ==========================================================================
  // Mismatches
  // ==========================================================================

  int errors = 0;

  function automatic void mismatch(string text);
    errors++;
    $error("%0.2f ns: %s", $realtime, text);
  endfunction

  // The design's assertions are reset by its synchronized core reset, which
  // is unknown until the reset has passed the synchronizer, so they are off
  // until then.
  initial begin
    $assertoff;
    repeat (2) @(posedge core_clk);
    #0.1;
    $asserton;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("RESTART FAIL: time-out at %0.1f ns, core edge %0d", $realtime, edge_count);
    $fatal(1, "time-out");
  end

  // ==========================================================================
  // Fault plan
  // ==========================================================================

  fault_t faults [$];

  function automatic bit planted(int session, output fault_t fault);
    foreach (faults[n]) begin
      if (faults[n].session == session) begin
        fault = faults[n];
        return 1;
      end
    end
    return 0;
  endfunction

  // Every test of the sweep is one session of the SRAM models, so the plan
  // must place its faults in sessions 1 to TESTS and leave some clean.
  task automatic read_plan();
    string  text;
    fault_t fault;
    int     faulty;
    if (!$value$plusargs("mbist_faults=%s", text) || !parse_plan(text, faults)) begin
      $display("RESTART FAIL: no readable +mbist_faults plan");
      $fatal(1, "fault plan");
    end
    faulty = 0;
    foreach (faults[n])
      if (faults[n].session < 1 || faults[n].session > TESTS)
        mismatch($sformatf("plan: session %0d lies outside the %0d tests", faults[n].session, TESTS));
    for (int session = 1; session <= TESTS; session++)
      faulty += planted(session, fault);
    if (faulty < 2 || TESTS - faulty < 2) begin
      $display("RESTART FAIL: the plan must leave at least two tests faulty and two clean (%0d of %0d faulty)",
               faulty, TESTS);
      $fatal(1, "fault plan");
    end
  endtask

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  `include "ubr_ring_frames.svh"

  // One frame from a falling ring edge; its reply comes back with hop 0xFF
  // and the accepted or refused flag set.
  task automatic ring_frame(frame_t frame, output frame_t reply, output bit taken);
    int earlier;
    earlier = returned.size();
    @(negedge ring_clk);
    for (int n = 0; n < 4; n++) begin
      ring_in_valid = 1'b1;
      ring_in_sof   = n == 0;
      ring_in_data  = frame[n];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = '0;
    for (int cycle = 0; cycle < FRAME_WAIT && returned.size() == earlier; cycle++)
      @(negedge ring_clk);
    taken = 1'b0;
    reply = 'x;
    if (returned.size() == earlier) begin
      mismatch($sformatf("ring: no frame returned for address 0x%03h", frame[1][11:0]));
      return;
    end
    reply = returned[returned.size() - 1];
    if (reply[0] !== {frame[0][15:8], 8'hFF} || reply[1][13:0] !== frame[1][13:0])
      mismatch($sformatf("ring: frame to 0x%03h returned header 0x%04h, address word 0x%04h", frame[1][11:0],
                         reply[0], reply[1]));
    else
      taken = accepted(reply);
  endtask

  task automatic ring_read(logic [11:0] address, output logic [15:0] value);
    frame_t reply;
    bit     taken;
    ring_frame(read_frame(address), reply, taken);
    value = taken ? reply[3] : 'x;
    if (!taken)
      mismatch($sformatf("ring: read of 0x%03h refused", address));
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    frame_t reply;
    bit     taken;
    ring_frame(write_frame(address, data), reply, taken);
    if (!taken)
      mismatch($sformatf("ring: write of 0x%03h refused", address));
  endtask

  // Polls STATUS until every bit of mask has the value in want
  task automatic wait_status(logic [15:0] mask, logic [15:0] want, string what);
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      repeat (STATUS_WAIT) @(negedge ring_clk);
      ring_read(ADDR_STATUS, status);
      polls++;
    end while ((status & mask) !== want && polls < POLLS);
    if ((status & mask) !== want)
      mismatch($sformatf("STATUS 0x%04h, still not %s", status, what));
  endtask

  // ==========================================================================
  // Test port checks
  // ==========================================================================

  // Every memory is selected once in a test, gets exactly the accesses of
  // the sequence, and is released by the time mbist_done rises.
  function automatic void check_test_port(string test, int tests);
    for (int m = 0; m < 6; m++) begin
      if (selections[m] != tests || accesses[m] != tests * TEST_ACCESSES)
        mismatch($sformatf("%s: memory %0d selected %0d times with %0d test accesses, expected %0d and %0d",
                           test, m, selections[m], accesses[m], tests, tests * TEST_ACCESSES));
      if (violations[m] != 0)
        mismatch($sformatf("%s: memory %0d accessed next to a change of its test port selection (%0d edges)",
                           test, m, violations[m]));
    end
  endfunction

  function automatic void check_released(string test);
    for (int m = 0; m < 6; m++)
      if (selected[m] !== 1'b0)
        mismatch($sformatf("%s: memory %0d test port still selected (%b) with mbist_done", test, m, selected[m]));
  endfunction

  // ==========================================================================
  // Sweep
  // ==========================================================================

  task automatic pins_low(string what);
    repeat (PIN_CHECKS) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        mismatch($sformatf("%s: mbist_done %b mbist_fail %b, expected both low", what, mbist_done, mbist_fail));
      @(negedge core_clk);
    end
  endtask

  task automatic check_results(string what, logic [15:0] expect_status, logic [15:0] expect_record);
    logic [15:0] status_word;
    logic [15:0] fail_word;
    ring_read(ADDR_MBIST_STATUS, status_word);
    ring_read(ADDR_MBIST_FAIL, fail_word);
    if (status_word !== expect_status)
      mismatch($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", what, status_word, expect_status));
    if (fail_word !== expect_record)
      mismatch($sformatf("%s: MBIST_FAIL 0x%04h, expected 0x%04h", what, fail_word, expect_record));
    $display("ring  %-15s MBIST_STATUS 0x%04h  MBIST_FAIL 0x%04h  expected 0x%04h 0x%04h", what, status_word,
             fail_word, expect_status, expect_record);
  endtask

  initial begin
    longint      start;
    longint      next_start;
    longint      late_edge;
    longint      done_edge;
    longint      length;
    bit          expect_fail;
    bit          last_fail;
    fault_t      fault;
    logic [15:0] status_word;
    logic [15:0] expect_status;
    logic [15:0] expect_record;
    int          polls;

    read_plan();

    // Both resets, ring first
    #0.25;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (START_AFTER_RESET - 1) @(negedge core_clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      mismatch($sformatf("after reset: mbist_done %b mbist_fail %b, expected both low", mbist_done, mbist_fail));

    // The SRAM models count sessions and check the port selection from here
    checks_armed = 1'b1;
    clear_counts();

    mbist_start = 1'b1;
    start       = edge_count + 1;
    length      = 0;
    last_fail   = 1'b0;
    for (int index = 1; index <= TESTS; index++) begin
      expect_fail = planted(index, fault);

      // An early next start and the late request are timed from the first
      // test's length
      next_start = 0;
      if (index < TESTS && GAPS[index + 1] < 2) begin
        if (index == 1) begin
          $display("RESTART FAIL: gap %0d needs the length of an earlier test", GAPS[index + 1]);
          $fatal(1, "gap order");
        end
        next_start = start + length + GAPS[index + 1];
      end
      late_edge = index == TESTS ? start + length - LATE_REQUEST : 0;

      // Pins from S to the rise of mbist_done. Every edge is checked at
      // the falling edge after it.
      done_edge = 0;
      for (longint edge_index = start; edge_index <= start + DONE_LAST && done_edge == 0; edge_index++) begin
        while (edge_count < edge_index)
          @(negedge core_clk);
        if (next_start != 0 && edge_index == next_start - 2)
          mbist_start = 1'b0;
        if (next_start != 0 && edge_index == next_start - 1)
          mbist_start = 1'b1;
        if (index >= PULSED_FROM && edge_index == start)
          mbist_start = 1'b0;
        if (late_edge != 0 && edge_index == late_edge - 1)
          mbist_start = 1'b1;
        if (late_edge != 0 && edge_index == late_edge)
          mbist_start = 1'b0;
        if (edge_index < start + PINS_CLEAR) begin
          if (index > 1 && edge_index == start && (mbist_done !== 1'b1 || mbist_fail !== last_fail))
            mismatch($sformatf("test %0d: results changed by S, mbist_done %b mbist_fail %b, expected 1 and %b",
                               index, mbist_done, mbist_fail, last_fail));
        end else if (mbist_done === 1'b1) begin
          done_edge = edge_index;
        end else if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
          mismatch($sformatf("test %0d: mbist_done %b mbist_fail %b at S + %0d, expected both low",
                             index, mbist_done, mbist_fail, edge_index - start));
        end
      end

      // Window, result and test port use
      if (done_edge == 0) begin
        mismatch($sformatf("test %0d: mbist_done still low at S + %0d", index, DONE_LAST));
        $display("RESTART FAIL: test %0d did not end", index);
        $fatal(1, "memory test did not end");
      end
      if (done_edge - start < DONE_FIRST)
        mismatch($sformatf("test %0d: mbist_done rose at S + %0d, before S + %0d", index, done_edge - start,
                           DONE_FIRST));
      if (mbist_fail !== expect_fail)
        mismatch($sformatf("test %0d: mbist_fail %b with mbist_done, expected %b", index, mbist_fail,
                           expect_fail));
      if (index == 1)
        length = done_edge - start;
      else if (done_edge - start != length)
        mismatch($sformatf("test %0d: mbist_done rose at S + %0d, the first test at S + %0d, so the early starts miss their cycles",
                           index, done_edge - start, length));
      check_test_port($sformatf("test %0d", index), 1);
      check_released($sformatf("test %0d", index));
      clear_counts();
      $display("test %2d  %s  S %6d  done S + %0d  fail %b  expected %b%s%s%s", index,
               index == 1 ? "reset " : $sformatf("gap %2d", GAPS[index]), start, done_edge - start, mbist_fail,
               expect_fail, expect_fail ? $sformatf("  (memory %0d)", fault.memory) : "",
               index >= PULSED_FROM ? "  pulse" : "", late_edge != 0 ? "  late request" : "");
      last_fail = expect_fail;
      if (index == TESTS)
        break;

      // Gap with the results held, then the next start
      if (next_start == 0) begin
        mbist_start = 1'b0;
        next_start  = done_edge + GAPS[index + 1];
      end
      while (edge_count < next_start - 1) begin
        @(negedge core_clk);
        if (mbist_done !== 1'b1 || mbist_fail !== last_fail)
          mismatch($sformatf("test %0d gap: mbist_done %b mbist_fail %b, expected 1 and %b",
                             index + 1, mbist_done, mbist_fail, last_fail));
      end
      if (next_start != done_edge + GAPS[index + 1])
        mismatch($sformatf("test %0d: started at mbist_done + %0d, planned + %0d", index + 1,
                           next_start - done_edge, GAPS[index + 1]));
      mbist_start = 1'b1;
      start       = next_start;
    end
    mbist_start = 1'b0;

    // Results of the last test, which the late request leaves standing
    repeat (STATUS_WAIT) @(negedge ring_clk);
    expect_status = 16'h1 << TEST_DONE | 16'h1 << TEST_REFUSED;
    expect_record = 16'h0000;
    if (planted(TESTS, fault)) begin
      if (fault.kind != FAULT_SA0 && fault.kind != FAULT_SA1) begin
        $display("RESTART FAIL: the ring check needs a stuck-at fault in test %0d", TESTS);
        $fatal(1, "fault plan");
      end
      expect_status |= 16'h1 << TEST_FAIL | 16'h1 << (TEST_FLAGS + fault.memory);
      expect_record  = {3'(fault.memory), 8'(fault.address), 5'(fault.bit_index)};
    end
    check_results($sformatf("test %0d", TESTS), expect_status, expect_record);

    // One word of every table, each through its memory's functional port
    foreach (TABLE_ADDR[m])
      ring_write(TABLE_ADDR[m], TABLE_DATA[m]);
    repeat (WRITE_WAIT) @(negedge ring_clk);
    foreach (TABLE_ADDR[m])
      if (writes[m] != 1 || write_addr[m] !== TABLE_ADDR[m][7:0] || write_data[m] !== TABLE_DATA[m])
        mismatch($sformatf("table write: memory %0d took %0d writes, the last 0x%08h at %0d, expected 0x%08h at %0d",
                           m, writes[m], write_data[m], write_addr[m], TABLE_DATA[m], TABLE_ADDR[m][7:0]));

    // A pin request while the engine is enabled is refused and clears the
    // results of the last test
    ring_write(ADDR_CTRL, 32'h0000_0001);
    wait_status(16'h1 << STATUS_ENABLED | 16'h1 << STATUS_BUSY, 16'h1 << STATUS_ENABLED, "enabled");
    clear_counts();
    @(negedge core_clk);
    if (mbist_done !== 1'b1 || mbist_fail !== last_fail)
      mismatch($sformatf("before the refused request: mbist_done %b mbist_fail %b, expected 1 and %b", mbist_done,
                         mbist_fail, last_fail));
    mbist_start = 1'b1;
    start       = edge_count + 1;
    @(negedge core_clk);
    mbist_start = 1'b0;
    while (edge_count < start + PINS_CLEAR)
      @(negedge core_clk);
    pins_low("refused request");
    repeat (STATUS_WAIT) @(negedge ring_clk);
    check_results("refused request", 16'h1 << TEST_REFUSED, 16'h0000);
    check_test_port("refused request", 0);

    // Field start over the ring once the engine has drained
    ring_write(ADDR_CTRL, 32'h0000_0000);
    wait_status(16'h1 << STATUS_ENABLED | 16'h1 << STATUS_DRAINED | 16'h1 << STATUS_BUSY, 16'h1 << STATUS_DRAINED,
                "drained");
    clear_counts();
    ring_write(ADDR_MBIST_CTRL, 32'h0000_0001);
    wait_status(16'h1 << STATUS_BUSY, 16'h0000, "free of the start");
    polls = 0;
    do begin
      repeat (POLL_WAIT) @(negedge ring_clk);
      ring_read(ADDR_MBIST_STATUS, status_word);
      polls++;
    end while (status_word[TEST_DONE] !== 1'b1 && status_word[TEST_REFUSED] !== 1'b1 && polls < POLLS);
    check_results("ring start", 16'h1 << TEST_DONE, 16'h0000);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      mismatch($sformatf("ring start: mbist_done %b mbist_fail %b at the end, expected 1 and 0", mbist_done,
                         mbist_fail));
    check_test_port("ring start", 1);
    check_released("ring start");

    // A core reset alone clears the results
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (START_AFTER_RESET - 1) @(negedge core_clk);
    pins_low("core reset");
    wait_status(16'h1 << STATUS_READY | 16'h1 << STATUS_BUSY, 16'h1 << STATUS_READY, "ready");
    check_results("core reset", 16'h0000, 16'h0000);

    if (errors != 0) begin
      $display("RESTART FAIL: %0d mismatches in %0d tests, a refused request, a ring start and a core reset", errors, TESTS);
      $fatal(1, "mismatches");
    end
    $display("RESTART PASS: %0d tests, a refused request, a ring start and a core reset", TESTS);
    $finish;
  end

endmodule
