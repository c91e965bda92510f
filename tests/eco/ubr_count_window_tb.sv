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

  `include "ubr_ring_registers.svh"

  // Frames behind the start, back to back: W is a NCO table write, R a
  // STATUS read. They span 40 ring cycles, so ten status copies or more.
  localparam string FOLLOW = "WWRWWRWWRW";

  localparam int FRAME_WAIT  = 8;
  localparam int READY_POLLS = 6;

  // Race of a pin start against the ring start. At each of RACE_PHASES core
  // phases a first trial raises mbist_start well after the latest edge at
  // which the MBIST_CTRL write can execute, which places that write's S.
  // The other trials raise the pin at RACE_OFFSETS core edges from the edge
  // at which that first trial's mbist_done fell, which puts the pin two or
  // more edges before the write's S, on the same edge and after it.
  localparam int RACE_PHASES  = 6;
  localparam int RACE_OFFSETS = 6;
  localparam int RACE_FIRST   = -5;
  localparam int RACE_TRIALS  = RACE_PHASES * (RACE_OFFSETS + 1);

  // Memory test timing in core edges from S (interface specification, 8.4)
  localparam int DONE_FIRST = 7941;
  localparam int DONE_LAST  = 7957;
  localparam int DONE_HELD  = 40;


  real timeout_ns;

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

  // Core edges, and the edges after which mbist_done fell and rose
  int core_edge = 0;
  int done_falls [$];
  int done_rises [$];
  logic done_last = 1'b0;

  always @(posedge core_clk)
    core_edge++;

  always @(negedge core_clk) begin
    if (done_last === 1'b1 && mbist_done !== 1'b1)
      done_falls.push_back(core_edge);
    if (done_last !== 1'b1 && mbist_done === 1'b1)
      done_rises.push_back(core_edge);
    done_last = mbist_done;
  end

  // ==========================================================================
  // Mismatches
  // ==========================================================================

  int    errors      = 0;
  int    trial_error = 0;
  int    race_failed = 0;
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
    timeout_ns = ((real'(TRIALS + 1) * TRIAL_CYCLES + 100) * 2.0 * RING_HALF)
               + real'(RACE_TRIALS + 1) * (real'(DONE_LAST + 300) * core_period + 200.0 * 2.0 * RING_HALF);
    #(timeout_ns);
    $display("COUNT WINDOW FAIL: time-out at %0.1f ns, ring cycle %0d", $realtime, ring_cycle);
    $fatal(1, "time-out");
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  `include "ubr_ring_frames.svh"

  // Replies to the start and the frames behind it. No setup write behind
  // the start may be accepted, and no STATUS may show busy low before the
  // test shows.
  function automatic void check_start_replies(int trial, frame_t replies [$]);
    logic [15:0] status;

    if (!accepted(replies[0]))
      mismatch(trial, "MBIST_CTRL refused in view disabled");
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
    check_start_replies(trial, replies);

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
  // Race of a pin start against the ring start
  // ==========================================================================

  // Idle, ready, disabled and drained, with the view not busy
  function automatic bit idle_status(logic [15:0] status);
    return status[STATUS_READY] === 1'b1 && status[STATUS_BUSY] === 1'b0 && status[STATUS_ENABLED] === 1'b0
        && status[STATUS_DRAINED] === 1'b1 && status[STATUS_FADE] === 1'b0 && status[STATUS_TEST] === 1'b0;
  endfunction

  // A pin start from both resets, so that mbist_done is high before the
  // first race and its fall shows the S of each race's first request
  task automatic race_warm_up(int trial);
    int          polls;
    int          pin_edge;
    logic [15:0] status;

    trial_error = 0;
    wait_ring_cycle(ring_cycle + 1);
    #0.25;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    set_core_phase(ring_cycle, 0.5 * core_period / RACE_PHASES);
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);

    polls = 0;
    do begin
      read_register(trial, ADDR_STATUS, status);
      polls++;
    end while (!idle_status(status) && polls < READY_POLLS);
    if (!idle_status(status)) begin
      mismatch(trial, $sformatf("STATUS 0x%04h before the pin start", status));
      return;
    end

    @(negedge core_clk);
    done_falls.delete();
    done_rises.delete();
    mbist_start = 1'b1;
    pin_edge    = core_edge + 1;
    while (core_edge < pin_edge + DONE_LAST + DONE_HELD)
      @(negedge core_clk);
    mbist_start = 1'b0;
    @(negedge ring_clk);

    if (done_falls.size() != 0 || done_rises.size() != 1 || mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      mismatch(trial, $sformatf("pin start: mbist_done fell %0d and rose %0d times, mbist_done %b mbist_fail %b",
                                done_falls.size(), done_rises.size(), mbist_done, mbist_fail));
    else if (done_rises[0] < pin_edge + DONE_FIRST || done_rises[0] > pin_edge + DONE_LAST)
      mismatch(trial, $sformatf("pin start: mbist_done rose at S + %0d", done_rises[0] - pin_edge));
  endtask

  // One race at one core phase. With fall_at below zero the pin comes
  // late and fall_at returns the edge, counted from the first core edge
  // after the ring edge that registers the MBIST_CTRL frame's last word, at
  // which mbist_done fell. Otherwise the pin is raised at fall_at + offset.
  task automatic race_trial(int trial, int phase, int offset, inout int fall_at);
    int          base;
    real         word_time;
    real         base_time;
    int          window_first;
    int          window_last;
    int          pin_rel;
    int          pin_edge;
    int          fall;
    int          rise;
    int          rise_first;
    int          rise_last;
    bit          calibrate;
    bit          refused_fixed;
    string       order;
    logic [15:0] status;
    logic [15:0] error_word;
    logic [15:0] test_status;
    logic [15:0] test_expected;
    logic [15:0] test_mask;
    frame_t      frames [$];
    frame_t      replies [$];

    trial_error = 0;
    calibrate   = fall_at < 0;
    pin_rel     = 0;

    // Core phase, set while the engine is idle and the last test done
    @(negedge ring_clk);
    set_core_phase(ring_cycle, (real'(phase) + 0.5) * core_period / RACE_PHASES);
    repeat (2) @(negedge ring_clk);
    read_register(trial, ADDR_STATUS, status);
    read_register(trial, ADDR_MBIST_STATUS, test_status);
    if (!idle_status(status) || test_status[TEST_DONE] !== 1'b1 || test_status[TEST_RUNNING] !== 1'b0
        || mbist_done !== 1'b1) begin
      mismatch(trial, $sformatf("STATUS 0x%04h MBIST_STATUS 0x%04h mbist_done %b before the race", status,
                                test_status, mbist_done));
      return;
    end

    // Ring start with the pin raised beside it
    done_falls.delete();
    done_rises.delete();
    frames.push_back(write_frame(ADDR_MBIST_CTRL, 32'h0000_0001));
    foreach (FOLLOW[n])
      frames.push_back(FOLLOW[n] == "W" ? write_frame(ADDR_NCO + 12'(n), 32'hC0DE_0000 | 32'(n))
                                        : read_frame(ADDR_STATUS));
    fork
      exchange(trial, frames, replies);
      begin
        repeat (4) @(posedge ring_clk);
        word_time = $realtime;
        base      = core_edge + 1;
        @(posedge core_clk);
        base_time = $realtime;

        // The write executes in a core cycle that starts from one ring cycle
        // to three ring cycles and six core cycles after that ring edge
        // (interface specification, 5.5), and S ends that cycle.
        window_first = int'($ceil((word_time + 2.0 * RING_HALF - base_time) / core_period)) + 1;
        window_last  = int'($floor((word_time + 6.0 * RING_HALF + 6.0 * core_period - base_time) / core_period)) + 1;
        pin_rel      = calibrate ? window_last + 4 : fall_at + offset;
        pin_edge     = base + pin_rel;
        @(negedge core_clk);
        if (pin_rel < 1) begin
          mismatch(trial, $sformatf("pin edge %0d lies before the first core edge after the frame", pin_rel));
        end else begin
          while (core_edge < pin_edge - 1)
            @(negedge core_clk);
          mbist_start = 1'b1;
        end
      end
    join

    // Frames behind the start as in the sweep
    if (replies.size() == frames.size())
      check_start_replies(trial, replies);

    // Past the latest edge at which mbist_done may rise
    while (core_edge < base + (pin_rel > window_last ? pin_rel : window_last) + DONE_LAST + DONE_HELD)
      @(negedge core_clk);
    mbist_start = 1'b0;
    @(negedge ring_clk);

    // One test, from the S of the first request. That S is the edge 3 or 2
    // before mbist_done falls (8.2, 8.4), so both are allowed. A request one
    // edge after a taken one may find the test running or not, and two
    // requests on one edge have no stated order, so refused is free within
    // one edge of the write's S. The write's S is taken from the late-pin
    // trial at the same phase, whose crossing takes the same edges.
    refused_fixed = 1'b0;
    order         = "near";
    if (done_falls.size() != 1 || done_rises.size() != 1 || mbist_done !== 1'b1) begin
      mismatch(trial, $sformatf("mbist_done fell %0d and rose %0d times, now %b, expected one test", done_falls.size(),
                                done_rises.size(), mbist_done));
    end else begin
      fall       = done_falls[0];
      rise       = done_rises[0];
      rise_first = fall - 3 + DONE_FIRST;
      rise_last  = fall - 1 + DONE_LAST;
      if (fall > pin_edge + 3)
        mismatch(trial, $sformatf("mbist_done fell at pin edge + %0d, after + 3", fall - pin_edge));
      if (pin_edge >= fall) begin
        order         = "ring first";
        refused_fixed = 1'b1;
        rise_last     = fall - 2 + DONE_LAST;
        if (fall - 2 - base < window_first || fall - 3 - base > window_last)
          mismatch(trial, $sformatf("MBIST_CTRL S at edge %0d or %0d, outside %0d to %0d", fall - 3 - base,
                                    fall - 2 - base, window_first, window_last));
      end else if (!calibrate && pin_rel <= fall_at - 5) begin
        order         = "pin first";
        refused_fixed = 1'b1;
        rise_first    = pin_edge + DONE_FIRST;
        rise_last     = pin_edge + DONE_LAST;
        if (fall < pin_edge + 2)
          mismatch(trial, $sformatf("mbist_done fell at pin edge + %0d, before + 2", fall - pin_edge));
      end
      if (rise < rise_first || rise > rise_last)
        mismatch(trial, $sformatf("mbist_done rose at fall + %0d, outside %0d to %0d", rise - fall, rise_first - fall,
                                  rise_last - fall));
      if (calibrate) begin
        if (pin_edge < fall)
          mismatch(trial, "late pin start taken before the MBIST_CTRL write");
        fall_at = fall - base;
      end
    end
    if (mbist_fail !== 1'b0)
      mismatch(trial, "mbist_fail set");

    // Results and errors over the ring
    test_expected = 16'h0002 | (16'(refused_fixed) << TEST_REFUSED);
    test_mask     = refused_fixed ? 16'hFFFF : ~(16'h0001 << TEST_REFUSED);
    read_register(trial, ADDR_MBIST_STATUS, test_status);
    read_register(trial, ADDR_ERROR, error_word);
    read_register(trial, ADDR_STATUS, status);
    if ((test_status & test_mask) !== test_expected)
      mismatch(trial, $sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h under mask 0x%04h", order, test_status,
                                test_expected, test_mask));
    if (error_word[ERROR_DROPPED] !== 1'b0 || error_word[ERROR_REFUSED] !== 1'b1)
      mismatch(trial, $sformatf("ERROR 0x%04h, expected refused without dropped", error_word));
    if (!idle_status(status))
      mismatch(trial, $sformatf("STATUS 0x%04h after the test", status));
    $display("race trial %3d  core phase %4.2f ns  pin at edge %2d  write fall %2d  %s  MBIST_STATUS 0x%04h%s", trial,
             (real'(phase) + 0.5) * core_period / RACE_PHASES, pin_rel, fall_at, order, test_status,
             trial_error != 0 ? "  failed" : "");

    // Errors cleared for the next race
    frames.delete();
    frames.push_back(write_frame(ADDR_ERR_CLEAR, 32'h0000_0003));
    exchange(trial, frames, replies);
    if (replies.size() == 1 && !accepted(replies[0]))
      mismatch(trial, "ERR_CLEAR refused");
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

    // Races, the first trial of each phase with the pin late
    race_failed = 0;
    race_warm_up(TRIALS);
    if (trial_error != 0)
      race_failed++;
    for (int phase = 0; phase < RACE_PHASES; phase++) begin
      int fall_at;
      fall_at = -1;
      for (int n = 0; n <= RACE_OFFSETS; n++) begin
        if (n > 0 && fall_at < 0)
          break;
        race_trial(TRIALS + 1 + phase * (RACE_OFFSETS + 1) + n, phase, RACE_FIRST + n - 1, fall_at);
        if (trial_error != 0)
          race_failed++;
      end
      if (fall_at < 0)
        race_failed += RACE_OFFSETS;
    end

    $display("failed trials by start + 0, 1, 2, 3 ring cycles: %0d %0d %0d %0d of %0d each", failed_by_shift[0],
             failed_by_shift[1], failed_by_shift[2], failed_by_shift[3], PHASES);
    $display("failed race trials: %0d of %0d", race_failed, RACE_TRIALS + 1);
    if (errors != 0) begin
      $display("COUNT WINDOW FAIL: %0d of %0d trials and %0d of %0d race trials, first %s", failed, TRIALS,
               race_failed, RACE_TRIALS + 1, first_miss);
      $fatal(1, "mismatches");
    end
    $display("COUNT WINDOW PASS: %0d trials, %0d race trials", TRIALS, RACE_TRIALS + 1);
    $finish;
  end

endmodule
