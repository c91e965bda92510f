// ============================================================================
// ubr_count_window_tb.sv : ring memory test start against status copies
// ============================================================================

`timescale 1ns / 1ps

module ubr_count_window_tb;

  import ubr_sram_fault_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS    = ubr_pkg::SCAN_CHAINS;
  localparam real RING_HALF = 20.0;

  // Sweep. Each core reset sets the core clock's phase against the ring
  // clock in 47 steps (0.16 ns at 7.52 ns), half a step off the ring edges.
  // Because 47 ring cycles are exactly 250 core cycles, ring edges fall on a
  // 0.16 ns grid of the core cycle, so these phases give every order of core
  // and ring edges. A status copy comes at least every 4 ring cycles
  // (interface specification, 5.3), so the MBIST_CTRL frame also moves over
  // 4 ring cycles, counted from the ring reset that restarts the copies.
  localparam int PHASES       = 47;
  localparam int COPY_CYCLES  = 4;
  localparam int TRIALS       = PHASES * COPY_CYCLES;
  localparam int TRIAL_CYCLES = 136;
  localparam int START_CYCLE  = 56;

  // Resets as in the restart bench
  localparam int RESET_CYCLES      = 10;
  localparam int RING_RESET_CYCLES = 4;

  // Register addresses
  localparam logic [11:0] ADDR_STATUS       = 12'h001;
  localparam logic [11:0] ADDR_ERROR        = 12'h002;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h00E;
  localparam logic [11:0] ADDR_NCO          = 12'h100;

  // STATUS, ERROR and MBIST_STATUS bits
  localparam int STATUS_READY   = 0;
  localparam int STATUS_ENABLED = 1;
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_FADE    = 3;
  localparam int STATUS_BUSY    = 6;
  localparam int STATUS_TEST    = 7;
  localparam int ERROR_REFUSED  = 0;
  localparam int ERROR_DROPPED  = 1;
  localparam int TEST_RUNNING   = 0;
  localparam int TEST_DONE      = 1;
  localparam int TEST_REFUSED   = 3;

  // Frames behind the start, back to back: W is a NCO table write, R a
  // STATUS read. They span 40 ring cycles, so ten status copies or more.
  localparam string FOLLOW = "WWRWWRWWRW";

  localparam int FRAME_WAIT  = 8;
  localparam int READY_POLLS = 6;

  localparam real TIMEOUT_NS = (real'(TRIALS + 1) * TRIAL_CYCLES + 100) * 2.0 * RING_HALF;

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

  // The low phase after a falling core edge is stretched once by
  // core_stretch, which a trial sets while the core clock is high. The
  // period can be changed (+core_period_ns) to run the sweep at another
  // clock ratio.
  real core_period  = 7.52;
  real core_stretch = 0.0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0 + core_stretch);
      core_stretch = 0.0;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  always #(RING_HALF) ring_clk = ~ring_clk;

  // Ring cycles, counted at rising edges and read at falling edges
  int ring_cycle = 0;

  always @(posedge ring_clk)
    ring_cycle++;

  // ==========================================================================
  // Mismatches
  // ==========================================================================

  int    errors      = 0;
  int    trial_error = 0;
  string first_miss  = "";

  function automatic void mismatch(int trial, string text);
    errors++;
    trial_error++;
    if (first_miss == "")
      first_miss = $sformatf("trial %0d: %s", trial, text);
    $error("%0.2f ns: trial %0d: %s", $realtime, trial, text);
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

  // A core reset may release the test port next to an access (interface
  // specification, 8.5), so the memory models' data-sheet check is off from
  // each core reset until 8 core cycles after it.
  int quiet_edges = 0;

  always @(negedge core_rst_n) begin
    quiet_edges  = 0;
    checks_armed = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      quiet_edges = 0;
    else if (quiet_edges < 8)
      quiet_edges++;
    checks_armed = quiet_edges >= 8;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("COUNT WINDOW FAIL: time-out at %0.1f ns, ring cycle %0d", $realtime, ring_cycle);
    $fatal(1, "time-out");
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  typedef logic [3:0][15:0] frame_t;

  frame_t      returned [$];
  logic [15:0] collected [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1)
        collected.delete();
      collected.push_back(ring_out_data);
      if (collected.size() == 4)
        returned.push_back({collected[3], collected[2], collected[1], collected[0]});
    end
  end

  function automatic frame_t read_frame(logic [11:0] address);
    return {16'h0000, 16'h0000, {4'h0, address}, 16'h8000};
  endfunction

  function automatic frame_t write_frame(logic [11:0] address, logic [31:0] data);
    return {data[15:0], data[31:16], {4'h0, address}, 16'h0000};
  endfunction

  function automatic bit accepted(frame_t frame);
    return frame[1][15:14] == 2'b10;
  endfunction

  function automatic bit refused(frame_t frame);
    return frame[1][15:14] == 2'b01;
  endfunction

  // Frames go out back to back from a falling ring edge. Each comes back
  // one ring cycle later with the node's flags, hop 0xFF, a write's data
  // unchanged and an accepted read's value in its last word.
  task automatic exchange(int trial, frame_t frames [$], output frame_t replies [$]);
    int first;
    first = returned.size();
    foreach (frames[f]) begin
      for (int n = 0; n < 4; n++) begin
        ring_in_valid = 1'b1;
        ring_in_sof   = n == 0;
        ring_in_data  = frames[f][n];
        @(negedge ring_clk);
      end
    end
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = '0;
    for (int cycle = 0; cycle < FRAME_WAIT && returned.size() < first + frames.size(); cycle++)
      @(negedge ring_clk);
    replies.delete();
    if (returned.size() != first + frames.size()) begin
      mismatch(trial, $sformatf("ring: %0d of %0d frames returned", returned.size() - first, frames.size()));
      return;
    end
    foreach (frames[f]) begin
      frame_t reply;
      reply = returned[first + f];
      replies.push_back(reply);
      if (reply[0] !== {frames[f][0][15:8], 8'hFF} || reply[1][13:0] !== frames[f][1][13:0]
          || !(accepted(reply) || refused(reply)) || (!frames[f][0][15] && reply[3:2] !== frames[f][3:2]))
        mismatch(trial, $sformatf("ring: frame %0d returned header 0x%04h, address word 0x%04h", f, reply[0],
                                  reply[1]));
    end
  endtask

  task automatic read_register(int trial, logic [11:0] address, output logic [15:0] value);
    frame_t frames [$];
    frame_t replies [$];
    frames.push_back(read_frame(address));
    exchange(trial, frames, replies);
    value = 'x;
    if (replies.size() != 1)
      return;
    if (!accepted(replies[0]))
      mismatch(trial, $sformatf("read of 0x%03h refused", address));
    else
      value = replies[0][3];
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  task automatic wait_ring_cycle(int cycle);
    while (ring_cycle < cycle)
      @(negedge ring_clk);
  endtask

  // Rising core edges are moved to lie offset ns after the rising ring edges
  // of the trial's first ring cycle, modulo a core cycle. Called in the
  // core reset, where a longer cycle is harmless.
  task automatic set_core_phase(int cycle, real offset);
    real target;
    real stretch;
    @(posedge core_clk);
    #0.1;
    target  = real'(cycle) * 2.0 * RING_HALF + RING_HALF + offset;
    stretch = target - ($realtime - 0.1 + core_period);
    core_stretch = stretch - core_period * $floor(stretch / core_period);
  endtask

  task automatic run_trial(int trial);
    int          trial_start;
    int          shift;
    int          phase;
    int          polls;
    logic [15:0] status;
    logic [15:0] error_word;
    logic [15:0] test_status;
    frame_t      frames [$];
    frame_t      replies [$];

    trial_error = 0;
    trial_start = trial * TRIAL_CYCLES;
    shift       = trial % COPY_CYCLES;
    phase       = trial / COPY_CYCLES;
    wait_ring_cycle(trial_start);

    // Both resets, ring first; the core reset also stops the last trial's test
    #0.25;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    set_core_phase(trial_start, (real'(phase) + 0.5) * core_period / PHASES);
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);

    // Ready, disabled, drained and no test, with the last results cleared
    polls = 0;
    do begin
      read_register(trial, ADDR_STATUS, status);
      polls++;
    end while (!(status[STATUS_READY] === 1'b1 && status[STATUS_BUSY] === 1'b0) && polls < READY_POLLS);
    if (status[STATUS_READY] !== 1'b1 || status[STATUS_BUSY] !== 1'b0 || status[STATUS_ENABLED] !== 1'b0
        || status[STATUS_DRAINED] !== 1'b1 || status[STATUS_FADE] !== 1'b0 || status[STATUS_TEST] !== 1'b0) begin
      mismatch(trial, $sformatf("STATUS 0x%04h after %0d reads, expected ready, drained and neither busy nor test",
                                status, polls));
      return;
    end
    read_register(trial, ADDR_ERROR, error_word);
    read_register(trial, ADDR_MBIST_STATUS, test_status);
    if (error_word !== 16'h0000 || test_status !== 16'h0000)
      mismatch(trial, $sformatf("after the resets ERROR 0x%04h MBIST_STATUS 0x%04h, expected both 0", error_word,
                                test_status));
    if (ring_cycle > trial_start + START_CYCLE) begin
      mismatch(trial, $sformatf("ready only at ring cycle %0d of the trial, after the start at %0d",
                                ring_cycle - trial_start, START_CYCLE));
      return;
    end

    // Start and the frames behind it
    wait_ring_cycle(trial_start + START_CYCLE + shift);
    frames.push_back(write_frame(ADDR_MBIST_CTRL, 32'h0000_0001));
    foreach (FOLLOW[n])
      frames.push_back(FOLLOW[n] == "W" ? write_frame(ADDR_NCO + 12'(n), 32'hC0DE_0000 | 32'(n))
                                        : read_frame(ADDR_STATUS));
    exchange(trial, frames, replies);
    if (replies.size() != frames.size())
      return;
    if (!accepted(replies[0]))
      mismatch(trial, "MBIST_CTRL refused in view disabled");

    // No setup write behind the start, and no STATUS with busy low before
    // the test shows
    for (int n = 1; n < replies.size(); n++) begin
      if (FOLLOW[n - 1] == "W") begin
        if (!refused(replies[n]))
          mismatch(trial, $sformatf("NCO write in frame %0d behind MBIST_CTRL accepted", n));
      end else begin
        status = replies[n][3];
        if (status[STATUS_READY] !== 1'b1 || status[STATUS_ENABLED] !== 1'b0
            || (status[STATUS_BUSY] === 1'b0 && status[STATUS_TEST] !== 1'b1))
          mismatch(trial, $sformatf("STATUS 0x%04h in frame %0d behind MBIST_CTRL", status, n));
      end
    end

    // Registers while the test runs
    read_register(trial, ADDR_ERROR, error_word);
    read_register(trial, ADDR_MBIST_STATUS, test_status);
    read_register(trial, ADDR_STATUS, status);
    if (error_word[ERROR_DROPPED] !== 1'b0)
      mismatch(trial, $sformatf("ERROR 0x%04h, dropped set", error_word));
    if (error_word[ERROR_REFUSED] !== 1'b1)
      mismatch(trial, $sformatf("ERROR 0x%04h, refused clear after the refused writes", error_word));
    if (test_status[TEST_RUNNING] !== 1'b1 || test_status[TEST_DONE] !== 1'b0 || test_status[TEST_REFUSED] !== 1'b0)
      mismatch(trial, $sformatf("MBIST_STATUS 0x%04h, expected running", test_status));
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_TEST] !== 1'b1 || status[STATUS_ENABLED] !== 1'b0)
      mismatch(trial, $sformatf("STATUS 0x%04h, expected test and busy low", status));
    if (ring_cycle >= trial_start + TRIAL_CYCLES)
      mismatch(trial, $sformatf("trial ran %0d ring cycles, more than %0d", ring_cycle - trial_start,
                                TRIAL_CYCLES));
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    int failed;
    int failed_by_shift [COPY_CYCLES];

    failed          = 0;
    failed_by_shift = '{default: 0};
    for (int trial = 0; trial < TRIALS; trial++) begin
      run_trial(trial);
      if (trial_error != 0) begin
        failed++;
        failed_by_shift[trial % COPY_CYCLES]++;
        $display("trial %3d  core phase %5.2f ns  start + %0d ring cycles  failed", trial,
                 (real'(trial / COPY_CYCLES) + 0.5) * core_period / PHASES, trial % COPY_CYCLES);
      end
    end

    // The last test ends with a core reset like the others
    #0.25;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    $display("failed trials by start + 0, 1, 2, 3 ring cycles: %0d %0d %0d %0d of %0d each", failed_by_shift[0],
             failed_by_shift[1], failed_by_shift[2], failed_by_shift[3], PHASES);
    if (errors != 0) begin
      $display("COUNT WINDOW FAIL: %0d of %0d trials, first %s", failed, TRIALS, first_miss);
      $fatal(1, "mismatches");
    end
    $display("COUNT WINDOW PASS: %0d trials", TRIALS);
    $finish;
  end

endmodule
