// ============================================================================
// ubr_gate_restart_tb.sv : memory test restarts after every gap
// ============================================================================

`timescale 1ns / 1ps

module ubr_gate_restart_tb;

  import ubr_sram_fault_pkg::*;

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

  // Start of each later test, in core edges after mbist_done rises. From
  // gap 2 on, mbist_start is lowered once mbist_done is seen high. Gaps 0
  // and 1 start a test in the first and second cycle after the test's gates
  // close, which needs mbist_start lowered before mbist_done rises, at an
  // edge timed from the first test's length. The three earliest gaps run
  // twice, once after a failed and once after a passed test.
  localparam int TESTS          = 18;
  localparam int GAPS [2:TESTS] = '{2, 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 0, 1, 2};
  localparam int GAP_LAST       = 13;

  // The core is out of reset by the fifth edge after core_rst_n rises, so
  // the first test starts at the sixth.
  localparam int RESET_CYCLES      = 10;
  localparam int RING_RESET_CYCLES = 4;
  localparam int START_AFTER_RESET = 6;

  // Ring read of the last test's results
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_FAIL   = 12'h00D;
  localparam int          STATUS_WAIT       = 8;
  localparam int          FRAME_WAIT        = 8;

  localparam real TIMEOUT_NS = (real'(TESTS) * (DONE_LAST + GAP_LAST + 8) + 400) * 2.0 * CORE_HALF;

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
  // Ring read
  // ==========================================================================

  logic [15:0] frame_words [$];
  logic [15:0] returned [4];
  int          frames_returned = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1)
        frame_words.delete();
      frame_words.push_back(ring_out_data);
      if (frame_words.size() == 4) begin
        foreach (returned[n])
          returned[n] = frame_words[n];
        frames_returned++;
      end
    end
  end

  task automatic ring_read(logic [11:0] address, output logic [15:0] value);
    logic [15:0] words [4];
    int          earlier;
    words   = '{16'h8000, {4'h0, address}, 16'h0000, 16'h0000};
    earlier = frames_returned;
    @(negedge ring_clk);
    foreach (words[n]) begin
      ring_in_valid = 1'b1;
      ring_in_sof   = n == 0;
      ring_in_data  = words[n];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = '0;
    for (int cycle = 0; cycle < FRAME_WAIT && frames_returned == earlier; cycle++)
      @(negedge ring_clk);
    value = 'x;
    if (frames_returned == earlier)
      mismatch($sformatf("ring: no frame returned for the read of 0x%03h", address));
    else if (returned[0] !== 16'h80FF || returned[1] !== {4'h8, address})
      mismatch($sformatf("ring: read of 0x%03h returned header 0x%04h, address word 0x%04h", address,
                         returned[0], returned[1]));
    else
      value = returned[3];
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    longint      start;
    longint      next_start;
    longint      done_edge;
    longint      length;
    bit          expect_fail;
    bit          last_fail;
    fault_t      fault;
    logic [15:0] status_word;
    logic [15:0] fail_word;
    logic [15:0] expect_status;
    logic [15:0] expect_record;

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

    mbist_start = 1'b1;
    start       = edge_count + 1;
    length      = 0;
    last_fail   = 1'b0;
    for (int index = 1; index <= TESTS; index++) begin
      expect_fail = planted(index, fault);

      // An early next start is timed from the first test's length
      next_start = 0;
      if (index < TESTS && GAPS[index + 1] < 2) begin
        if (index == 1) begin
          $display("RESTART FAIL: gap %0d needs the length of an earlier test", GAPS[index + 1]);
          $fatal(1, "gap order");
        end
        next_start = start + length + GAPS[index + 1];
      end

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

      // Window and result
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
      $display("test %2d  %s  S %6d  done S + %0d  fail %b  expected %b%s", index,
               index == 1 ? "reset " : $sformatf("gap %2d", GAPS[index]), start, done_edge - start, mbist_fail,
               expect_fail, expect_fail ? $sformatf("  (memory %0d)", fault.memory) : "");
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

    // Results of the last test over the ring, once the status copy has them
    repeat (STATUS_WAIT) @(negedge ring_clk);
    expect_status = 16'h0002;
    expect_record = 16'h0000;
    if (planted(TESTS, fault)) begin
      if (fault.kind != FAULT_SA0 && fault.kind != FAULT_SA1) begin
        $display("RESTART FAIL: the ring check needs a stuck-at fault in test %0d", TESTS);
        $fatal(1, "fault plan");
      end
      expect_status = 16'h0006 | (16'h0010 << fault.memory);
      expect_record = {3'(fault.memory), 8'(fault.address), 5'(fault.bit_index)};
    end
    ring_read(ADDR_MBIST_STATUS, status_word);
    ring_read(ADDR_MBIST_FAIL, fail_word);
    if (status_word !== expect_status)
      mismatch($sformatf("MBIST_STATUS 0x%04h after test %0d, expected 0x%04h", status_word, TESTS, expect_status));
    if (fail_word !== expect_record)
      mismatch($sformatf("MBIST_FAIL 0x%04h after test %0d, expected 0x%04h", fail_word, TESTS, expect_record));
    $display("ring  MBIST_STATUS 0x%04h  MBIST_FAIL 0x%04h  expected 0x%04h 0x%04h", status_word, fail_word,
             expect_status, expect_record);

    if (errors != 0) begin
      $display("RESTART FAIL: %0d mismatches in %0d tests", errors, TESTS);
      $fatal(1, "mismatches");
    end
    $display("RESTART PASS: %0d tests", TESTS);
    $finish;
  end

endmodule
