// ============================================================================
// ubr_tb.sv : self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns / 1ps

module ubr_tb;

  import ubr_pkg::*;
  import ubr_model_pkg::*;
  import ubr_profiles_pkg::*;
  import ubr_sram_fault_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam realtime RING_PERIOD = 40.0;

  // Ring words leave one ring cycle after they arrive. A deeper value exists
  // only to look past a forwarding fault while diagnosing; no run uses it.
`ifdef UBR_TB_RING_FORWARD
  localparam int      RING_FORWARD = `UBR_TB_RING_FORWARD;
`else
  localparam int      RING_FORWARD = 1;
`endif
  localparam int      ERROR_LIMIT = 20;
  localparam int      COEF_STEPS  = (12 + TAP_PAIRS - 1) / TAP_PAIRS;

  string   test_name   = "workload";
  realtime core_period = 7.52;
  realtime core_half   = 3.76;
  realtime core_start  = 1.37;
  realtime ring_start  = 3.11;
  int      errors      = 0;
  bit      finished    = 0;
  longint  cyc          = 0;
  longint  rcyc         = 0;
  realtime ring_edge_t  = 0.0;
  longint  results  [2] = '{0, 0};
  longint  queue_writes = 0;

  // ==========================================================================
  // Clocks, resets and the engine
  // ==========================================================================

  logic                   core_clk       = 1'b0;
  logic                   ring_clk       = 1'b0;
  logic                   core_rst_n     = 1'b1;
  logic                   ring_rst_n     = 1'b1;
  logic                   chan_valid     = 1'b0;
  logic                   chan_slot      = 1'b0;
  logic [11:0]            chan_i         = '0;
  logic [11:0]            chan_q         = '0;
  logic                   ring_in_valid  = 1'b0;
  logic                   ring_in_sof    = 1'b0;
  logic [15:0]            ring_in_data   = '0;
  logic                   stk_valid;
  logic                   stk_slot;
  logic [13:0]            stk_i;
  logic [13:0]            stk_q;
  logic                   ring_out_valid;
  logic                   ring_out_sof;
  logic [15:0]            ring_out_data;
  logic                   scan_en        = 1'b0;
  logic                   scan_mode      = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_start    = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;

  ubr_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .chan_valid     (chan_valid),
    .chan_slot      (chan_slot),
    .chan_i         (chan_i),
    .chan_q         (chan_q),
    .stk_valid      (stk_valid),
    .stk_slot       (stk_slot),
    .stk_i          (stk_i),
    .stk_q          (stk_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.52;
    if ($value$plusargs("core_phase_ns=%f", core_start))
      core_start = 0.5 + core_start;
    // Keep every edge on the picosecond grid so that cycle arithmetic is exact
    core_half   = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * core_half;
  end

  // Both resets fall shortly after time zero, before the first clock edge
  initial begin
    #0.25;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // The design's assertions are disabled by its synchronized core reset,
  // which is unknown until the reset has passed its synchronizer, so they
  // are held off until then.
  initial begin
    $assertoff;
    repeat (2) @(posedge core_clk);
    #0.1;
    $asserton;
  end

  // Memory model checks. The data-sheet check is armed once a core reset
  // has passed with test mode off, because a core reset during a memory
  // test may release the test port next to an access.
  bit memory_reset_seen  = 0;
  int memory_quiet_edges = 0;

  always @(negedge core_rst_n) begin
    memory_quiet_edges = 0;
    checks_armed       = 1'b0;
    if (scan_mode === 1'b0)
      memory_reset_seen = 1;
  end

  always @(posedge core_clk) begin
    if (scan_mode !== 1'b0) begin
      memory_reset_seen  = 0;
      memory_quiet_edges = 0;
    end else if (core_rst_n !== 1'b1) begin
      memory_reset_seen  = 1;
      memory_quiet_edges = 0;
    end else if (memory_quiet_edges < 8) begin
      memory_quiet_edges++;
    end
    checks_armed = memory_reset_seen && memory_quiet_edges >= 8;
  end

  always @(scan_mode) begin
    scan_hold = scan_mode === 1'b1;
    if (scan_mode !== 1'b0)
      checks_armed = 1'b0;
  end

  initial begin
    #(core_start);
    forever begin
      core_clk = 1'b1;
      #(core_half);
      core_clk = 1'b0;
      #(core_half);
    end
  end

  initial begin
    #(ring_start);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  task automatic report_pass_or_fail();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("SUMMARY %s: %0d core cycles, results %0d and %0d, %0d ring writes", test_name, cyc, results[0], results[1], queue_writes);
      $display("BENCH PASS");
    end else begin
      $display("SUMMARY %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns core %0d ring %0d: %s", $realtime, cyc, rcyc, text);
    if (errors >= ERROR_LIMIT) begin
      $display("SUMMARY %s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      finished = 1;
      $finish;
    end
  endfunction

  // ==========================================================================
  // Stimulus numbers
  // ==========================================================================

  int unsigned lcg_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    lcg_state = lcg_state * 32'd1664525 + 32'd1013904223;
    return lcg_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'((next_random() >> 8) % span);
  endfunction

  // ==========================================================================
  // Core cycle arithmetic
  // ==========================================================================

  always @(posedge core_clk)
    cyc = cyc + 1;

  // Time of core rising edge n; cycle n is the period that this edge opens
  function automatic realtime edge_time(longint n);
    return core_start + realtime'(n - 1) * core_period;
  endfunction

  function automatic longint first_cycle_from(realtime t);
    longint n;
    n = longint'($floor((t - core_start) / core_period)) + 1;
    if (n < 1)
      n = 1;
    while (edge_time(n) < t - 0.0005)
      n++;
    while (n > 1 && edge_time(n - 1) >= t - 0.0005)
      n--;
    return n;
  endfunction

  function automatic longint last_cycle_to(realtime t);
    longint n;
    n = first_cycle_from(t);
    if (edge_time(n) > t + 0.0005)
      n--;
    return n;
  endfunction

  // ==========================================================================
  // Reference model candidates
  // ==========================================================================

  // A write executes somewhere in a window of core cycles. Where the choice
  // shows in the outputs the model forks, and every output prunes the forks
  // that disagree with the engine, so exactly one consistent choice survives.
  ubr_model cands [$];

  initial begin
    ubr_model first;
    first = new();
    cands.push_back(first);
  end

  function automatic void queue_write_all(int unsigned addr, int unsigned data, longint first, longint last);
    foreach (cands[n])
      cands[n].queue_write(addr, data, first, last);
  endfunction

  // ==========================================================================
  // Channelizer driver
  // ==========================================================================

  typedef struct {
    longint cyc;
    bit     slot;
    int     i;
    int     q;
  } sample_t;

  sample_t sample_log [$];
  sample_t inject     [$];

  bit      traffic_on     [2] = '{0, 0};
  longint  traffic_anchor [2] = '{0, 0};
  int      traffic_period [2] = '{ROUND, ROUND};
  real     tone_amp       [2] = '{1000.0, 1000.0};
  real     tone_step      [2] = '{0.11, -0.07};
  real     tone_angle     [2] = '{0.0, 1.0};
  int      noise_amp      [2] = '{8, 8};
  bit      random_values  [2] = '{0, 0};
  longint  presented      [2] = '{0, 0};

  function automatic int clamp12(int value);
    return value > 2047 ? 2047 : (value < -2048 ? -2048 : value);
  endfunction

  function automatic sample_t make_sample(bit slot);
    sample_t smp;
    int      noise_i;
    int      noise_q;
    smp.cyc  = cyc;
    smp.slot = slot;
    if (random_values[slot]) begin
      smp.i = random_range(-2048, 2047);
      smp.q = random_range(-2048, 2047);
    end else begin
      noise_i = noise_amp[slot] > 0 ? random_range(-noise_amp[slot], noise_amp[slot]) : 0;
      noise_q = noise_amp[slot] > 0 ? random_range(-noise_amp[slot], noise_amp[slot]) : 0;
      smp.i = clamp12(int'(tone_amp[slot] * $cos(tone_angle[slot])) + noise_i);
      smp.q = clamp12(int'(tone_amp[slot] * $sin(tone_angle[slot])) + noise_q);
      tone_angle[slot] = tone_angle[slot] + tone_step[slot];
      if (tone_angle[slot] > 6.283185307179586)
        tone_angle[slot] = tone_angle[slot] - 6.283185307179586;
      if (tone_angle[slot] < 0.0)
        tone_angle[slot] = tone_angle[slot] + 6.283185307179586;
    end
    return smp;
  endfunction

  function automatic bit scheduled(bit slot);
    return traffic_on[slot] && cyc >= traffic_anchor[slot] &&
           ((cyc - traffic_anchor[slot]) % traffic_period[slot]) == 0;
  endfunction

  function automatic void drive_channel();
    sample_t smp;
    bit      have;
    int unsigned junk;
    have = 0;
    while (inject.size() > 0 && inject[0].cyc < cyc) begin
      fail($sformatf("bench: injected sample for cycle %0d came late", inject[0].cyc));
      void'(inject.pop_front());
    end
    if (inject.size() > 0 && inject[0].cyc == cyc) begin
      smp  = inject.pop_front();
      have = 1;
    end else if (scheduled(0) && scheduled(1)) begin
      fail("bench: both slots scheduled in one cycle");
    end else if (scheduled(0)) begin
      smp  = make_sample(0);
      have = 1;
    end else if (scheduled(1)) begin
      smp  = make_sample(1);
      have = 1;
    end
    if (have) begin
      chan_valid = 1'b1;
      chan_slot  = smp.slot;
      chan_i     = smp.i[11:0];
      chan_q     = smp.q[11:0];
      sample_log.push_back(smp);
      presented[smp.slot]++;
    end else begin
      // Idle inputs carry noise, so that the engine must look at chan_valid
      junk       = next_random();
      chan_valid = 1'b0;
      chan_slot  = junk[31];
      chan_i     = junk[11:0];
      chan_q     = junk[23:12];
    end
  endfunction

  function automatic void inject_sample(longint at, bit slot, int i, int q);
    sample_t smp;
    smp.cyc  = at;
    smp.slot = slot;
    smp.i    = i;
    smp.q    = q;
    inject.push_back(smp);
  endfunction

  // ==========================================================================
  // Ring node view of the core
  // ==========================================================================

  // Set of views that the node may hold (bit n is view n of the model package)
  bit [4:0] view_set     = 5'b00001;
  bit [4:0] post_views   = 5'b00010;
  bit [4:0] view_at_edge = 5'b00001;
  int       xr_phase     = 0;
  int       xr_edges     = 0;
  int       xr_rel_edges = -1;
  bit       xr_no_exec   = 0;
  bit       node_reset_at_edge = 1;
  int       ring_rel_edges     = 0;
  realtime  last_reset_assert  = 0.0;
  int       ring_resets        = 0;
  int       ring_resets_seen   = 0;
  int       release_words  [3] = '{0, 0, 0};

  // Sticky refused bit as the node should hold it
  bit       err0       = 0;
  bit       err0_known = 1;
  bit       refused_since_clear = 0;

  // Sticky dropped-write bit, which only a memory test sets
  bit       err_dropped = 0;

  function automatic bit [4:0] view_of(ubr_model m);
    if (m.fade_requested)
      return 5'b1 << VIEW_BUSY;
    if (m.enabled)
      return 5'b1 << VIEW_ENABLED;
    return 5'b1 << VIEW_DISABLED;
  endfunction

  // ==========================================================================
  // Stacker scoreboard
  // ==========================================================================

  longint  judge_from   = 64'h7FFF_FFFF_FFFF_FFFF;
  longint  core_resets  [$];
  longint  accepted_at  [2][$];
  longint  latency_min  [2] = '{1000, 1000};
  longint  latency_max  [2] = '{0, 0};
  bit      rate_window  = 0;
  longint  rate_count   [2] = '{0, 0};
  longint  rate_first   [2] = '{0, 0};
  longint  rate_last    [2] = '{0, 0};
  longint  clipped      [2] = '{0, 0};
  longint  level_sum    [2] = '{0, 0};
  longint  level_count  [2] = '{0, 0};

  always @(negedge core_clk) begin
    if (!finished) begin
      if (cyc >= judge_from)
        score_cycle();
      drive_channel();
    end
  end

  // In test mode the memories give no new read data, so only the timing and
  // slot of a result are known.
  bit values_undefined = 0;

  function automatic bit result_matches(result_t res);
    logic [29:0] seen;
    logic [29:0] want;
    if (values_undefined && res.valid)
      return stk_valid === 1'b1 && stk_slot === res.slot && !$isunknown({stk_i, stk_q});
    seen = {stk_valid, stk_slot, stk_i, stk_q};
    want = {res.valid, res.slot, res.i[13:0], res.q[13:0]};
    return seen === want;
  endfunction

  function automatic void note_result(bit slot, longint c);
    longint lat;
    longint i_value;
    longint q_value;
    longint a_i;
    longint a_q;
    if (accepted_at[slot].size() == 0) begin
      fail($sformatf("result of slot %0d without an accepted sample", slot));
      return;
    end
    lat = cyc - accepted_at[slot].pop_front();
    if (lat < latency_min[slot])
      latency_min[slot] = lat;
    if (lat > latency_max[slot])
      latency_max[slot] = lat;
    results[slot]++;
    if (rate_window) begin
      if (rate_count[slot] == 0)
        rate_first[slot] = cyc;
      rate_last[slot] = cyc;
      rate_count[slot]++;
    end
    i_value = longint'($signed(stk_i));
    q_value = longint'($signed(stk_q));
    if (i_value == 8191 || i_value == -8192 || q_value == 8191 || q_value == -8192)
      clipped[slot]++;
    a_i = i_value < 0 ? -i_value : i_value;
    a_q = q_value < 0 ? -q_value : q_value;
    level_sum[slot]   += (a_i > a_q ? a_i : a_q) + ((3 * (a_i > a_q ? a_q : a_i)) >> 3);
    level_count[slot] += 1;
  endfunction

  function automatic void apply_core_reset();
    ubr_model keep;
    foreach (cands[n]) begin
      cands[n].flush();
      cands[n].core_reset();
    end
    // Every fork has collapsed into the same defaults
    keep = cands[0];
    cands.delete();
    cands.push_back(keep);
    accepted_at[0].delete();
    accepted_at[1].delete();
  endfunction

  function automatic void score_cycle();
    longint   c;
    sample_t  smp;
    bit       have;
    ubr_model work [$];
    ubr_model kept [$];
    ubr_model m;
    ubr_model twin;
    ubr_model first_model;
    int       fades_before;
    result_t  res;
    result_t  first_res;
    bit       first_set;
    bit       kept_valid;

    c = cyc - LATENCY;
    while (core_resets.size() > 0 && core_resets[0] <= c) begin
      void'(core_resets.pop_front());
      apply_core_reset();
    end

    have = 0;
    while (sample_log.size() > 0 && sample_log[0].cyc < c)
      void'(sample_log.pop_front());
    if (sample_log.size() > 0 && sample_log[0].cyc == c) begin
      smp  = sample_log.pop_front();
      have = 1;
    end

    work       = cands;
    first_set  = 0;
    kept_valid = 0;
    while (work.size() > 0) begin
      m = work.pop_front();
      fades_before = m.fades_done;
      m.settle(c);
      if (have && m.head_open(c, smp.slot)) begin
        twin = m.copy();
        twin.apply_head();
        work.push_back(twin);
      end
      res.valid = 0;
      res.slot  = 0;
      res.i     = 0;
      res.q     = 0;
      if (have)
        res = m.sample(c, smp.slot, smp.i, smp.q);
      // The node leaves the fade view some time around the swap
      if (m.fades_done != fades_before)
        view_set |= view_of(m);
      if (!first_set) begin
        first_set   = 1;
        first_res   = res;
        first_model = m;
      end
      if (result_matches(res)) begin
        kept.push_back(m);
        kept_valid = res.valid;
      end
    end

    if (kept.size() == 0) begin
      fail($sformatf("stacker mismatch for sample of cycle %0d: expected valid %0d slot %0d i %0d q %0d, got valid %b slot %b i %0d q %0d",
                     c, first_res.valid, first_res.slot, first_res.i, first_res.q,
                     stk_valid, stk_slot, $signed(stk_i), $signed(stk_q)));
      kept.push_back(first_model);
      kept_valid = first_res.valid;
    end else if (kept.size() > 12) begin
      fail("bench: more than 12 model forks stay consistent");
    end
    cands = kept;

    if (kept_valid)
      accepted_at[smp.slot].push_back(c);
    if (stk_valid === 1'b1)
      note_result(stk_slot, c);
  endfunction

  function automatic void clear_levels();
    for (int s = 0; s < 2; s++) begin
      level_sum[s]   = 0;
      level_count[s] = 0;
      clipped[s]     = 0;
    end
  endfunction

  function automatic real mean_level(bit slot);
    return level_count[slot] == 0 ? 0.0 : real'(level_sum[slot]) / real'(level_count[slot]);
  endfunction

  // Per-edge state, newest first, for the edge that registered a word
  bit [4:0] view_hist    [4] = '{5'b00001, 5'b00001, 5'b00001, 5'b00001};
  bit       no_exec_hist [4] = '{0, 0, 0, 0};
  bit       reset_hist   [4] = '{1, 1, 1, 1};
  realtime  time_hist    [4] = '{0.0, 0.0, 0.0, 0.0};

  always @(posedge ring_clk) begin
    rcyc        = rcyc + 1;
    ring_edge_t = $realtime;

    // Crossing reset as the node must see it
    if (xr_phase != 0) begin
      if (xr_edges < 1000)
        xr_edges++;
      if (core_rst_n === 1'b1 && ring_rst_n === 1'b1) begin
        if (xr_rel_edges < 1000)
          xr_rel_edges++;
      end else begin
        xr_rel_edges = -1;
      end
    end
    xr_no_exec = 0;
    if (xr_phase != 0 && xr_edges <= 2) begin
      // The flag may not be seen yet; an accepted write is dropped
      view_at_edge = view_set | (5'b1 << VIEW_RESET);
      xr_no_exec   = 1;
    end else if (xr_phase != 0 && xr_rel_edges <= 2) begin
      view_at_edge = 5'b1 << VIEW_RESET;
    end else if (xr_phase != 0) begin
      view_at_edge = (5'b1 << VIEW_RESET) | (5'b1 << VIEW_BUSY) | post_views;
    end else begin
      view_at_edge = view_set;
    end

    // Ring node reset, held through the first two edges after the release,
    // or through none in test mode. A pulse that fell wholly since the last
    // edge makes this edge the first.
    if (!(ring_rst_n === 1'b1))
      ring_rel_edges = 0;
    else if (ring_resets != ring_resets_seen)
      ring_rel_edges = 1;
    else if (ring_rel_edges < 1000)
      ring_rel_edges++;
    ring_resets_seen   = ring_resets;
    node_reset_at_edge = ring_rel_edges <= (scan_mode === 1'b1 ? 0 : 2);

    for (int n = 3; n > 0; n--) begin
      view_hist[n]    = view_hist[n - 1];
      no_exec_hist[n] = no_exec_hist[n - 1];
      reset_hist[n]   = reset_hist[n - 1];
      time_hist[n]    = time_hist[n - 1];
    end
    view_hist[0]    = view_at_edge;
    no_exec_hist[0] = xr_no_exec;
    reset_hist[0]   = node_reset_at_edge;
    time_hist[0]    = ring_edge_t;
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  class ring_frame;
    bit          read;
    bit [7:0]    hop;
    bit [11:0]   addr;
    bit [31:0]   data;
    bit [6:0]    header_bits;
    bit [1:0]    addr_bits;
    bit [1:0]    preset;
    int          length;
    bit [4:0]    next_views;
    bit [31:0]   read_expect;
    bit [31:0]   read_mask;
    bit [31:0]   read_value;
    int          force_outcome;
    bit          decided;
    bit          accepted;
    bit          no_exec;
    bit          abandoned;
    bit          done;
    bit          sent;
    bit          probe;
    bit          dropped;
    ring_frame   follow;
    outcome_e    expected;

    function new();
      read          = 0;
      hop           = 0;
      addr          = 0;
      data          = 0;
      header_bits   = 0;
      addr_bits     = 0;
      preset        = 0;
      length        = 4;
      next_views    = 0;
      read_expect   = 0;
      read_mask     = 0;
      read_value    = 0;
      force_outcome = -1;
      decided       = 0;
      accepted      = 0;
      no_exec       = 0;
      abandoned     = 0;
      done          = 0;
      sent          = 0;
      probe         = 0;
      dropped       = 0;
      follow        = null;
      expected      = OUTCOME_EITHER;
    endfunction
  endclass

  class ring_word;
    bit        valid;
    bit        sof;
    bit [15:0] data;
    bit        last;
    ring_frame owner;
    function new(bit v, bit s, bit [15:0] d, ring_frame o);
      valid = v;
      sof   = s;
      data  = d;
      owner = o;
      last  = 0;
    endfunction
  endclass

  ring_word  ring_tx [$];
  ring_word  ring_sent [4];
  int        frame_index = -1;
  bit        frame_taken = 0;
  ring_frame frame_owner;

  initial begin
    foreach (ring_sent[n])
      ring_sent[n] = new(0, 0, 16'h0000, null);
    frame_owner = null;
  end

  function automatic ring_frame make_frame(bit read, bit [7:0] hop, int unsigned addr, int unsigned data);
    ring_frame f;
    f      = new();
    f.read = read;
    f.hop  = hop;
    f.addr = addr[11:0];
    f.data = data;
    return f;
  endfunction

  function automatic void post_idle(int count);
    ring_word w;
    for (int n = 0; n < count; n++) begin
      w = new(0, 0, 16'h0000, null);
      ring_tx.push_back(w);
    end
  endfunction

  function automatic void frame_words(ring_frame f, ref ring_word words [$]);
    ring_word w;
    bit [15:0] data [4];
    data[0] = {f.read, f.header_bits, f.hop};
    data[1] = {f.preset, f.addr_bits, f.addr};
    data[2] = f.data[31:16];
    data[3] = f.data[15:0];
    for (int n = 0; n < f.length; n++) begin
      w = new(1, n == 0, data[n], f);
      w.last = n == f.length - 1;
      words.push_back(w);
    end
    if (f.length < 4) begin
      w = new(0, 0, 16'h0000, null);
      words.push_back(w);
    end
  endfunction

  function automatic void post_frame(ring_frame f);
    ring_word words [$];
    frame_words(f, words);
    foreach (words[n])
      ring_tx.push_back(words[n]);
  endfunction

  // Sends a frame ahead of every one still waiting, from the next ring cycle
  function automatic void post_frame_next(ring_frame f);
    ring_word words [$];
    frame_words(f, words);
    for (int n = words.size() - 1; n >= 0; n--)
      ring_tx.push_front(words[n]);
  endfunction

  task automatic wait_frame(ring_frame f);
    int guard;
    guard = 0;
    while (!f.done && guard < 4000) begin
      @(negedge ring_clk);
      guard++;
    end
    if (!f.done)
      fail($sformatf("frame to 0x%03h never completed", f.addr));
  endtask

  task automatic wait_ring_idle();
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  // A STATUS read that shows the view free and disabled, with no fade, leaves
  // only draining and disabled until the next busy-making write. While it
  // shows the core draining, the read's follow-up frame goes out at once.
  int drain_probes = 0;

  function automatic void narrow_views(bit [15:0] status, ring_frame probe);
    bit [4:0] seen;
    if (!status[0] || status[1] || status[3] || status[6])
      return;
    seen = status[2] ? 5'b1 << VIEW_DISABLED : (5'b1 << VIEW_DRAINING) | (5'b1 << VIEW_DISABLED);
    if ((view_set & seen) == 0) begin
      fail($sformatf("STATUS %h shows a view outside %b", status, view_set));
      return;
    end
    view_set &= seen;
    if (!status[2] && probe.follow != null) begin
      post_frame_next(probe.follow);
      probe.follow = null;
      drain_probes++;
    end
  endfunction

  // Expected forwarding of one registered word, checked in the cycle after
  function automatic void ring_check();
    ring_word  w;
    bit        exp_valid;
    bit        exp_sof;
    bit [15:0] exp_data;
    bit [15:0] care;
    bit [15:0] seen_data;
    bit [1:0]  flags;
    outcome_e  want;
    bit        in_reset;

    w         = ring_sent[RING_FORWARD - 1];
    seen_data = ring_out_data;

    // Valid words on the first three edges after a release
    if (w.valid && ring_rel_edges >= 1 && ring_rel_edges <= 3)
      release_words[ring_rel_edges - 1]++;

    // Node in reset at the edge, or cleared since
    in_reset = !(ring_rst_n === 1'b1) || reset_hist[0] || ring_resets != ring_resets_seen;
    if (in_reset) begin
      if (frame_owner != null && frame_index >= 0 && frame_index < 3) begin
        frame_owner.abandoned = 1;
        frame_owner.done      = 1;
      end
      if (w.valid && w.owner != null && !w.owner.done) begin
        w.owner.abandoned = 1;
        w.owner.done      = 1;
      end
      frame_index = -1;
      frame_owner = null;
      if (!(ring_out_valid === 1'b0 && ring_out_sof === 1'b0 && ring_out_data === 16'h0000))
        fail($sformatf("ring output not idle in ring reset: valid %b sof %b data %h (word %h valid %b, edge %0d after the release)",
                       ring_out_valid, ring_out_sof, ring_out_data, w.data, w.valid, ring_rel_edges));
      return;
    end

    exp_valid = w.valid;
    exp_sof   = w.valid && w.sof;
    exp_data  = w.valid ? w.data : 16'h0000;
    care      = 16'hFFFF;

    if (!w.valid) begin
      if (frame_owner != null && frame_index >= 0 && frame_index < 3) begin
        frame_owner.abandoned = 1;
        frame_owner.done      = 1;
      end
      frame_index = -1;
      frame_owner = null;
    end else if (w.sof) begin
      if (frame_owner != null && frame_index >= 0 && frame_index < 3) begin
        frame_owner.abandoned = 1;
        frame_owner.done      = 1;
      end
      frame_index   = 0;
      frame_taken   = w.data[7:0] == 8'd0;
      frame_owner   = w.owner;
      exp_data[7:0] = w.data[7:0] - 8'd1;
    end else if (frame_index >= 0 && frame_index < 3) begin
      frame_index++;
      if (frame_taken && frame_index == 1) begin
        // Acceptance decision
        care = 16'h3FFF;
        flags = seen_data[15:14];
        if (frame_owner == null) begin
          want = OUTCOME_EITHER;
        end else if (frame_owner.force_outcome >= 0) begin
          want = outcome_e'(frame_owner.force_outcome);
        end else begin
          want = frame_outcome(frame_owner.read, frame_owner.addr, view_hist[RING_FORWARD - 1]);
        end
        if (!(ring_out_valid === 1'b1 && (flags == 2'b10 || flags == 2'b01))) begin
          fail($sformatf("address word without exactly one of accepted and refused: %h", seen_data));
        end else if (want == OUTCOME_ACCEPT && flags != 2'b10) begin
          fail($sformatf("%s to 0x%03h refused, expected accepted (views %b)",
                         frame_owner.read ? "read" : "write", frame_owner.addr, view_hist[RING_FORWARD - 1]));
        end else if (want == OUTCOME_REFUSE && flags != 2'b01) begin
          fail($sformatf("%s to 0x%03h accepted, expected refused (views %b)",
                         frame_owner.read ? "read" : "write", frame_owner.addr, view_hist[RING_FORWARD - 1]));
        end
        if (frame_owner != null) begin
          frame_owner.decided  = 1;
          frame_owner.expected = want;
          frame_owner.accepted = flags == 2'b10;
          frame_owner.no_exec  = no_exec_hist[RING_FORWARD - 1];
          if (flags == 2'b01) begin
            if (err0_known)
              err0 = 1;
            refused_since_clear = 1;
          end
          if (frame_owner.accepted && !frame_owner.read) begin
            if (frame_owner.addr inside {ADDR_CTRL, ADDR_TUNE_REQ, ADDR_MBIST_CTRL})
              view_set = (5'b1 << VIEW_BUSY) | frame_owner.next_views;
            if (frame_owner.addr == ADDR_ERR_CLEAR && frame_owner.data[0]) begin
              err0_known          = 0;
              refused_since_clear = 0;
            end
          end
        end
      end else if (frame_taken && frame_owner != null && frame_owner.read && frame_owner.accepted) begin
        // Read data
        if (frame_index == 2) begin
          exp_data = frame_owner.read_expect[31:16];
          care     = frame_owner.read_mask[31:16];
          frame_owner.read_value[31:16] = seen_data;
        end else begin
          exp_data = frame_owner.read_expect[15:0];
          care     = frame_owner.read_mask[15:0];
          frame_owner.read_value[15:0] = seen_data;
          if (frame_owner.probe && xr_phase == 0 && ring_out_valid === 1'b1)
            narrow_views(seen_data, frame_owner);
        end
      end
      if (frame_index == 3) begin
        if (frame_owner != null) begin
          frame_owner.done = 1;
          if (frame_taken)
            frame_complete(frame_owner);
        end
        frame_index = -1;
        frame_owner = null;
      end
    end else begin
      frame_index = -1;
      frame_owner = null;
    end

    if (!(ring_out_valid === exp_valid && ring_out_sof === exp_sof &&
          (ring_out_data & care) === (exp_data & care) && !$isunknown(ring_out_data)))
      fail($sformatf("ring word %h (valid %b sof %b) forwarded as %h (valid %b sof %b), expected %h mask %h",
                     w.data, w.valid, w.sof, ring_out_data, ring_out_valid, ring_out_sof, exp_data, care));
  endfunction

  // Last word registered: queue the write on the model with its window
  function automatic void frame_complete(ring_frame f);
    longint  first;
    longint  last;
    realtime registered;
    if (f.read || !f.accepted || f.no_exec || f.abandoned || f.dropped)
      return;
    registered = time_hist[RING_FORWARD - 1];
    if (last_reset_assert > registered - 3.0 * RING_PERIOD && last_reset_assert <= registered) begin
      fail("bench: a reset met a write frame");
      return;
    end
    // A reset before the earliest execution drops the write
    if (last_reset_assert > registered) begin
      if (last_reset_assert >= registered + RING_PERIOD)
        fail("bench: a reset fell inside a write's execution window");
      return;
    end
    // In test mode a table write runs but never reaches its memory
    if (scan_mode === 1'b1 && f.addr[11:8] inside {4'h1, 4'h2, 4'h4, 4'h5, 4'h6, 4'h7})
      return;
    first = first_cycle_from(registered + RING_PERIOD);
    last  = last_cycle_to(registered + 3.0 * RING_PERIOD + 6.0 * core_period);
    queue_write_all(f.addr, f.data, first, last);
    queue_writes++;
  endfunction

  function automatic void ring_drive();
    ring_word  w;
    int unsigned junk;
    if (ring_tx.size() > 0) begin
      w = ring_tx.pop_front();
    end else begin
      w = new(0, 0, 16'h0000, null);
    end
    for (int n = 3; n > 0; n--)
      ring_sent[n] = ring_sent[n - 1];
    ring_sent[0] = w;
    if (w.last && w.owner != null)
      w.owner.sent = 1;
    if (w.valid) begin
      ring_in_valid = 1'b1;
      ring_in_sof   = w.sof;
      ring_in_data  = w.data;
    end else begin
      // Idle words carry noise, so that the node must look at valid
      junk          = next_random();
      ring_in_valid = 1'b0;
      ring_in_sof   = junk[16];
      ring_in_data  = junk[15:0];
      w.sof         = junk[16];
      w.data        = junk[15:0];
    end
  endfunction

  bit ring_judge = 0;

  always @(negedge ring_clk) begin
    if (!finished) begin
      if (ring_judge)
        ring_check();
      ring_drive();
    end
  end

  // ==========================================================================
  // Host operations
  // ==========================================================================

  task automatic write_reg(int unsigned addr, int unsigned data, int force_outcome = -1,
                           bit [4:0] next_views = 5'b0, output bit accepted);
    ring_frame f;
    f               = make_frame(0, 8'd0, addr, data);
    f.force_outcome = force_outcome;
    f.next_views    = next_views;
    post_frame(f);
    wait_frame(f);
    accepted = f.accepted;
  endtask

  task automatic write(int unsigned addr, int unsigned data);
    bit accepted;
    write_reg(addr, data, -1, 5'b0, accepted);
  endtask

  task automatic read_reg(int unsigned addr, int unsigned expect_value, int unsigned mask);
    ring_frame f;
    f             = make_frame(1, 8'd0, addr, next_random());
    f.read_expect = expect_value;
    f.read_mask   = mask;
    post_frame(f);
    wait_frame(f);
  endtask

  // Frames for other nodes pass with their hop count decremented
  function automatic ring_frame make_pass_frame();
    ring_frame f;
    f = make_frame(next_random() & 1, 8'(random_range(1, 255)), next_random(), next_random());
    f.header_bits = next_random();
    f.addr_bits   = next_random();
    f.preset      = next_random();
    return f;
  endfunction

  task automatic pass_frames(int count);
    for (int n = 0; n < count; n++)
      post_frame(make_pass_frame());
    wait_ring_idle();
  endtask

  function automatic bit [4:0] views_of_cands();
    bit [4:0] views;
    views = 0;
    foreach (cands[n])
      views |= view_of(cands[n]);
    return views;
  endfunction

  // Waits until the node's copy of the status is current
  task automatic settle(int ring_cycles = 16);
    wait_ring_idle();
    repeat (ring_cycles) @(negedge ring_clk);
    if (core_rst_n === 1'b1 && ring_rst_n === 1'b1)
      xr_phase = 0;
    view_set = views_of_cands();
    if (!err0_known && !refused_since_clear) begin
      err0_known = 1;
      err0       = 0;
    end
  endtask

  task automatic check_status();
    int unsigned value;
    int unsigned mask;
    int unsigned other;
    value = cands[0].quiet_status();
    mask  = 32'hFFFF_FF7F;
    foreach (cands[n]) begin
      other = cands[n].quiet_status();
      mask &= ~(value ^ other);
    end
    // Slot of a fade and its step only mean something while it runs
    if (!value[3])
      mask[4] = 1'b0;
    foreach (cands[n])
      if (cands[n].fade_running)
        mask[15:8] = 8'h00;
    mask[6]  = 1'b1;
    value[6] = 1'b0;
    read_reg(ADDR_STATUS, value, mask);
  endtask

  task automatic check_error();
    int unsigned value;
    int unsigned mask;
    value    = cands[0].rate_bits();
    mask     = 32'hFFFF_FFFF;
    foreach (cands[n])
      mask &= ~(value ^ cands[n].rate_bits());
    value[0] = err0;
    mask[0]  = err0_known;
    value[1] = err_dropped;
    read_reg(ADDR_ERROR, value, mask);
  endtask

  task automatic enable();
    bit accepted;
    write_reg(ADDR_CTRL, 1, -1, 5'b1 << VIEW_ENABLED, accepted);
    if (!accepted)
      fail("enable refused");
  endtask

  task automatic disable_engine();
    bit accepted;
    write_reg(ADDR_CTRL, 0, -1, (5'b1 << VIEW_DRAINING) | (5'b1 << VIEW_DISABLED), accepted);
    if (!accepted)
      fail("disable refused");
  endtask

  int fade_mark = 0;

  task automatic tune(bit slot, int unsigned profile_id, int unsigned freq_word, output bit accepted);
    fade_mark = cands[0].fades_done;
    write(ADDR_TUNE_FREQ, freq_word);
    write_reg(ADDR_TUNE_REQ, {18'd0, profile_id[5:0], 7'd0, slot}, -1, 5'b1 << VIEW_BUSY, accepted);
  endtask

  task automatic configure(int unsigned freq0, int unsigned profile0, int unsigned freq1, int unsigned profile1);
    write(ADDR_FREQ0, freq0);
    write(ADDR_PROFILE0, profile0);
    write(ADDR_FREQ1, freq1);
    write(ADDR_PROFILE1, profile1);
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic int unsigned quarter_wave(int a);
    real angle;
    int  sine;
    int  cosine;
    angle  = 6.283185307179586 * real'(a) / 1024.0;
    sine   = int'($floor(32767.0 * $sin(angle) + 0.5));
    cosine = int'($floor(32767.0 * $cos(angle) + 0.5));
    return {sine[15:0], cosine[15:0]};
  endfunction

  task automatic load_nco_quarter();
    for (int a = 0; a < 256; a++)
      post_frame(make_frame(0, 0, ADDR_NCO + a, quarter_wave(a)));
    wait_ring_idle();
  endtask

  task automatic load_nco_random();
    int unsigned word;
    for (int a = 0; a < 256; a++) begin
      word = next_random();
      // Full-scale words make the exact 17-bit negation matter
      if (a % 16 == 0)
        word = 32'h8000_8000;
      else if (a % 16 == 1)
        word = 32'h7FFF_8000;
      post_frame(make_frame(0, 0, ADDR_NCO + a, word));
    end
    wait_ring_idle();
  endtask

  // Ramp shapes: 0 linear, 1 full weight after four steps, 2 random
  task automatic load_ramp(int shape);
    int unsigned w;
    for (int k = 0; k < 256; k++) begin
      case (shape)
        0:       w = k == 255 ? 65535 : k * 256 + 128;
        1:       w = k < 3 ? (k + 1) * 16384 : 65535;
        default: w = next_random() & 'hFFFF;
      endcase
      post_frame(make_frame(0, 0, ADDR_RAMP + k, {next_random() & 'hFFFF0000} | w));
    end
    wait_ring_idle();
  endtask

  function automatic int unsigned coef_word(int taps [12], int step, int half);
    int unsigned word;
    int          j;
    word = 0;
    for (int n = 0; n < 2; n++) begin
      j = step * TAP_PAIRS + half * 2 + n;
      if (half * 2 + n < TAP_PAIRS && j < 12)
        word |= (taps[j] & 'hFFFF) << (16 * n);
    end
    return word;
  endfunction

  // Loads profile slot profile_id of a bank from a table entry
  task automatic load_profile(bit shadow, int unsigned profile_id, int taps [12]);
    int unsigned base_lo;
    int unsigned base_hi;
    base_lo = shadow ? ADDR_SHADOW_LO : ADDR_ACTIVE_LO;
    base_hi = shadow ? ADDR_SHADOW_HI : ADDR_ACTIVE_HI;
    for (int step = 0; step < COEF_STEPS; step++) begin
      post_frame(make_frame(0, 0, base_lo + profile_id * 4 + step, coef_word(taps, step, 0)));
      post_frame(make_frame(0, 0, base_hi + profile_id * 4 + step, coef_word(taps, step, 1)));
    end
  endtask

  // Profiles 0 to 7 of the active bank from the first set, of the shadow
  // bank from the second set, so that every swap changes the coefficients
  task automatic load_profile_sets(int count = 8);
    for (int p = 0; p < count; p++) begin
      load_profile(0, p, PROFILE_TAPS[p]);
      load_profile(1, p, PROFILE_TAPS[p + 8]);
    end
    wait_ring_idle();
  endtask

  task automatic load_profiles_random(int count);
    int taps [12];
    for (int p = 0; p < count; p++) begin
      for (int bank_sel = 0; bank_sel < 2; bank_sel++) begin
        foreach (taps[j])
          taps[j] = int'($signed(16'(next_random())));
        load_profile(bank_sel, p, taps);
      end
    end
    wait_ring_idle();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Keeps a reset edge clear of a core clock edge, so that the edge count is exact
  task automatic clear_of_core_edge();
    realtime since;
    since = $realtime - edge_time(cyc);
    if (since < 0.1 || core_period - since < 0.1)
      #0.2;
  endtask

  // Time since the last rising edge of ring_clk
  function automatic realtime ring_phase();
    realtime since;
    since = $realtime - ring_start;
    return since - RING_PERIOD * $floor(since / RING_PERIOD);
  endfunction

  // Keeps a ring reset release 2 ns clear of both ring clock edges, so that
  // the edges the node spends in reset and the word each one meets are known
  task automatic clear_of_ring_edge();
    realtime since;
    since = ring_phase();
    if (since < 2.0 || since > RING_PERIOD - 2.0 ||
        (since > RING_PERIOD / 2.0 - 2.0 && since < RING_PERIOD / 2.0 + 2.0))
      #4.0;
  endtask

  always @(posedge ring_rst_n) begin
    if (ring_phase() < 1.0 || ring_phase() > RING_PERIOD - 1.0 ||
        (ring_phase() > RING_PERIOD / 2.0 - 1.0 && ring_phase() < RING_PERIOD / 2.0 + 1.0))
      fail($sformatf("bench: ring reset released %0.3f ns after a rising ring edge, too near a clock edge", ring_phase()));
  end

  // At a release the node drops the words of the next two rising edges, so
  // both carry valid words and the next frame posted starts on the third.
  // Words still waiting from before the release are dropped.
  function automatic void post_release_words();
    ring_word    w;
    int unsigned junk;
    int          count;
    // Before the falling edge the word for the first edge is not yet driven
    count = ring_phase() < RING_PERIOD / 2.0 ? 2 : 1;
    ring_tx.delete();
    for (int n = 0; n < count; n++) begin
      junk = next_random();
      w    = new(1, junk[16], junk[15:0], null);
      ring_tx.push_back(w);
    end
  endfunction

  function automatic void note_reset_assert();
    last_reset_assert = $realtime;
    xr_phase          = 1;
    xr_edges          = 0;
    xr_rel_edges      = -1;
    foreach (cands[n]) begin
      foreach (cands[n].queue[w])
        if (cands[n].queue[w].exec_first <= cyc && cands[n].queue[w].exec_last >= cyc)
          $display("NOTE write to 0x%03h may execute in cycles %0d to %0d", cands[n].queue[w].addr,
                   cands[n].queue[w].exec_first, cands[n].queue[w].exec_last);
      if (!cands[n].drop_queued(cyc))
        fail($sformatf("bench: a reset in cycle %0d fell inside a write's execution window", cyc));
    end
  endfunction

  task automatic core_reset_pulse(realtime width);
    clear_of_core_edge();
    core_rst_n = 1'b0;
    note_reset_assert();
    err_dropped = 0;
    core_resets.push_back(cyc + 3 - LATENCY);
    post_views = 5'b1 << VIEW_DISABLED;
    #(width);
    clear_of_core_edge();
    core_rst_n = 1'b1;
  endtask

  // Frames for other nodes keep the ring busy through the pulse, and the
  // caller's next frame starts on the third ring edge after the release
  task automatic ring_reset_pulse(realtime width);
    if (ring_tx.size() != 0)
      fail("bench: ring reset with words still waiting to be sent");
    repeat (int'(width / (4.0 * RING_PERIOD)) + 2)
      post_frame(make_pass_frame());
    post_views = view_set & ~(5'b1 << VIEW_RESET);
    if (post_views == 0)
      post_views = views_of_cands();
    ring_rst_n = 1'b0;
    ring_resets++;
    note_reset_assert();
    err0       = 0;
    err0_known = 1;
    #(width);
    clear_of_ring_edge();
    ring_rst_n = 1'b1;
    post_release_words();
  endtask

  // Power-up: both resets low from the start
  task automatic power_up();
    repeat (2) @(posedge core_clk);
    // Core outputs are judged from the third edge after the reset fell
    judge_from = 3;
    ring_judge = 1;
    xr_phase     = 1;
    xr_edges     = 3;
    xr_rel_edges = -1;
    repeat (3) @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
    post_release_words();
    repeat (2) @(posedge ring_clk);
    #13.0;
    clear_of_core_edge();
    core_rst_n = 1'b1;
    settle(24);
    if (view_set != (5'b1 << VIEW_DISABLED))
      fail("bench: engine not disabled after power-up");
  endtask

  // Standard bring-up: tables, configuration and enable
  task automatic bring_up(int ramp_shape = 0);
    power_up();
    load_nco_quarter();
    load_ramp(ramp_shape);
    load_profile_sets(8);
    configure(32'h0123_4567, 1, 32'hF765_4321, 0);
    settle();
    enable();
    settle();
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  // Starts both slots one round apart with slot 1 offset cycles after slot 0
  task automatic start_traffic(int offset);
    longint base;
    @(negedge core_clk);
    base = cyc + 2;
    traffic_anchor[0] = base;
    traffic_anchor[1] = base + offset;
    traffic_period[0] = ROUND;
    traffic_period[1] = ROUND;
    traffic_on[0]     = 1;
    traffic_on[1]     = offset > 0;
  endtask

  task automatic stop_traffic();
    traffic_on[0] = 0;
    traffic_on[1] = 0;
  endtask

  task automatic wait_samples(bit slot, int count);
    longint target;
    target = presented[slot] + count;
    while (presented[slot] < target)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Waits until the model has ended the fade of the last accepted request
  task automatic wait_fade_end(bit slot);
    int guard;
    guard = 0;
    while (cands[0].fades_done <= fade_mark && guard < 300 * ROUND + 600) begin
      @(negedge core_clk);
      guard++;
    end
    if (cands[0].fades_done <= fade_mark)
      fail("fade did not end");
  endtask

  task automatic drain_outputs();
    stop_traffic();
    wait_cycles(LATENCY + 8);
  endtask

  task automatic finish_run();
    drain_outputs();
    wait_ring_idle();
    report_pass_or_fail();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained two-slot traffic with a retune; gives the rate and latency figures
  task automatic run_workload();
    bit  accepted;
    real ksps;
    real slowest;
    bring_up(0);
    tone_amp  = '{900.0, 1100.0};
    noise_amp = '{40, 40};
    start_traffic(4);
    rate_window = 1;
    wait_samples(0, 48);
    tune(0, 2, 32'h0765_4321, accepted);
    if (!accepted)
      fail("workload retune refused");
    wait_samples(0, 260);
    wait_fade_end(0);
    wait_samples(0, 24);
    rate_window = 0;
    drain_outputs();
    settle();
    check_status();

    slowest = 1.0e12;
    for (int s = 0; s < 2; s++) begin
      if (rate_count[s] < 2) begin
        fail("workload produced no results");
        slowest = 0.0;
      end else begin
        ksps = real'(rate_count[s] - 1) * 1.0e6 / (real'(rate_last[s] - rate_first[s]) * core_period);
        if (ksps < slowest)
          slowest = ksps;
      end
    end
    for (int s = 0; s < 2; s++)
      if (latency_min[s] != latency_max[s] || latency_max[s] != latency_max[0])
        fail($sformatf("latency varies: slot %0d from %0d to %0d", s, latency_min[s], latency_max[s]));
    $display("FIGURE slot_ksps %0d", longint'($floor(slowest)));
    $display("FIGURE latency_cycles %0d", latency_max[0] > latency_max[1] ? latency_max[0] : latency_max[1]);
    finish_run();
  endtask

  // Power-up to streaming, with every frame's outcome checked on the way
  task automatic run_bringup();
    bit        accepted;
    ring_frame f;

    // Words during the ring reset and at the two edges after it are not
    // forwarded, and a STATUS read on the third edge is taken
    repeat (2) @(posedge core_clk);
    judge_from = 3;
    ring_judge = 1;
    xr_phase     = 1;
    xr_edges     = 3;
    xr_rel_edges = -1;
    post_frame(make_frame(0, 0, ADDR_CTRL, 1));
    post_frame(make_pass_frame());
    repeat (6) @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
    post_release_words();
    f = make_frame(1, 0, ADDR_STATUS, next_random());
    f.read_mask = 32'hFFFF_0001;
    post_frame(f);
    wait_frame(f);
    if (!f.accepted)
      fail("STATUS read on the third ring edge after the release not accepted");
    wait_ring_idle();
    repeat (8) @(negedge ring_clk);

    // Core still in reset: reads pass, core frames are refused
    read_reg(ADDR_STATUS, 32'h0, 32'hFFFF_0001);
    write(ADDR_NCO, 32'h1111_2222);
    write(ADDR_CTRL, 1);
    write(ADDR_ERR_CLEAR, 1);
    pass_frames(3);
    clear_of_core_edge();
    core_rst_n = 1'b1;

    // The first frame after the release is still refused
    f = make_frame(0, 0, ADDR_FREQ0, 32'h5555_5555);
    post_frame(f);
    wait_frame(f);
    settle(24);
    if (view_set != (5'b1 << VIEW_DISABLED))
      fail("engine not disabled after power-up");
    check_status();
    check_error();
    write(ADDR_ERR_CLEAR, 32'h301);
    settle();
    check_error();

    // Refused in every state, and tuning while disabled
    write(ADDR_TUNE_REQ, 32'h0000_0101);
    write(ADDR_STATUS, 32'h1);
    write(12'h006, 32'h1);
    write(12'h300, 32'h1);
    write(12'h800, 32'h1);
    write(12'hFFF, 32'h1);
    read_reg(ADDR_CTRL, 0, 0);
    read_reg(ADDR_TUNE_FREQ, 0, 0);
    read_reg(12'h7FF, 0, 0);
    check_error();

    // Every table the engine reads
    load_nco_quarter();
    load_ramp(0);
    load_profile_sets(8);
    configure(32'h0234_5678, 3, 32'hFA98_7654, 5);

    // An abandoned write and a frame cut by a new start execute nothing
    f = make_frame(0, 0, ADDR_NCO + 8'h40, 32'h0BAD_0BAD);
    f.length        = 3;
    f.force_outcome = OUTCOME_EITHER;
    post_frame(f);
    f = make_frame(0, 0, ADDR_FREQ1, 32'h0BAD_0BAD);
    f.length        = 2;
    f.force_outcome = OUTCOME_EITHER;
    post_frame(f);
    pass_frames(2);
    settle();
    check_error();
    write(ADDR_ERR_CLEAR, 1);

    // Enable, then a setup write in its busy window
    f = make_frame(0, 0, ADDR_CTRL, 1);
    f.next_views = 5'b1 << VIEW_ENABLED;
    post_frame(f);
    post_frame(make_frame(0, 0, ADDR_RAMP + 3, 32'h0000_0BAD));
    wait_ring_idle();
    settle();
    check_status();

    // Enabled: setup refused, shadow and control accepted
    write(ADDR_NCO + 5, 32'h0BAD_0BAD);
    write(ADDR_ACTIVE_LO + 4, 32'h0BAD_0BAD);
    load_profile(1, 2, PROFILE_TAPS[13]);
    write(ADDR_TUNE_FREQ, 32'h0101_0101);
    wait_ring_idle();
    tone_amp  = '{700.0, 1300.0};
    noise_amp = '{20, 20};
    start_traffic(5);
    wait_samples(1, 40);
    check_status();

    // Fade on slot 1: shadow and tuning refused, control accepted
    tune(1, 2, 32'h0F0F_1234, accepted);
    if (!accepted)
      fail("tuning request refused");
    write(ADDR_SHADOW_LO, 32'h0BAD_0BAD);
    write(ADDR_TUNE_REQ, 32'h0000_0300);
    write(ADDR_NCO + 9, 32'h0BAD_0BAD);
    write(ADDR_TUNE_FREQ, 32'h0202_0202);
    pass_frames(2);
    wait_samples(1, 30);
    settle();
    check_status();
    check_error();
    wait_fade_end(1);
    wait_samples(1, 8);
    settle();
    check_status();

    // Disable, then a table write racing it, then drained
    f = make_frame(0, 0, ADDR_CTRL, 0);
    f.next_views = (5'b1 << VIEW_DRAINING) | (5'b1 << VIEW_DISABLED);
    post_frame(f);
    post_frame(make_frame(0, 0, ADDR_RAMP + 4, 32'h0000_0BAD));
    post_frame(make_frame(0, 0, ADDR_TUNE_REQ, 32'h0000_0001));
    wait_ring_idle();
    stop_traffic();
    settle();
    check_status();
    write(ADDR_TUNE_REQ, 32'h0000_0001);
    write(ADDR_FREQ0, 32'h1357_9BDF);
    check_error();
    write(ADDR_ERR_CLEAR, 1);
    settle();
    check_error();

    // Bank 1 is active now: reload both banks, then use every word written
    load_profile(0, 3, PROFILE_TAPS[4]);
    load_profile(0, 2, PROFILE_TAPS[0]);
    load_profile(1, 6, PROFILE_TAPS[9]);
    wait_ring_idle();
    enable();
    settle();
    start_traffic(3);
    wait_samples(0, 20);
    tune(0, 6, 32'h0246_8ACE, accepted);
    if (!accepted)
      fail("tuning request refused");
    wait_samples(0, 20);
    disable_engine();
    settle();
    check_status();
    enable();
    settle();
    wait_samples(0, 30);
    finish_run();
  endtask

  // One fade per relative offset of the two slots, checked across every swap
  task automatic run_retune_offsets();
    bit accepted;
    bit fading;
    int profile_id;
    bring_up(1);
    tone_amp  = '{800.0, 1200.0};
    noise_amp = '{30, 30};
    for (int offset = 0; offset < ROUND; offset++) begin
      fading = offset % 2;
      stop_traffic();
      wait_cycles(2 * ROUND);
      // Offset 0 leaves the other slot silent, since one port takes one sample
      @(negedge core_clk);
      traffic_anchor[fading]  = cyc + 2;
      traffic_anchor[!fading] = cyc + 2 + offset;
      traffic_period          = '{ROUND, ROUND};
      traffic_on[fading]      = 1;
      traffic_on[!fading]     = offset > 0;
      wait_samples(fading, 6);
      profile_id = (offset * 3 + 1) % 8;
      tune(fading, profile_id, 32'h0100_0000 * (offset + 1) + 32'h0003_0405, accepted);
      if (!accepted)
        fail($sformatf("retune at offset %0d refused", offset));
      wait_fade_end(fading);
      wait_samples(fading, 4);
      settle(4);
    end
    settle();
    check_status();
    finish_run();
  endtask

  // Back-to-back frames that race a tuning request, an enable or a disable
  task automatic run_frame_race();
    ring_frame first;
    ring_frame second;
    ring_frame third;
    bit        accepted;
    bring_up(1);
    tone_amp = '{900.0, 900.0};

    for (int gap = 0; gap < 4; gap++) begin
      for (int phase = 0; phase < 3; phase++) begin
        // Request, then a shadow write and a second request
        post_idle(phase);
        write(ADDR_TUNE_FREQ, 32'h0200_0000 + gap * 16 + phase);
        first = make_frame(0, 0, ADDR_TUNE_REQ, {18'd0, 6'(gap + 2), 7'd0, 1'(phase)});
        first.next_views = 5'b1 << VIEW_BUSY;
        post_frame(first);
        post_idle(gap);
        second = make_frame(0, 0, ADDR_SHADOW_LO + 8'h10, 32'h0BAD_0BAD);
        post_frame(second);
        post_idle(gap);
        third = make_frame(0, 0, ADDR_TUNE_REQ, 32'h0000_0501);
        post_frame(third);
        wait_frame(third);
        if (!first.accepted)
          fail("tuning request refused in the race");
        settle();
        check_error();
        write(ADDR_ERR_CLEAR, 1);

        // Disable ends the requested fade, enable again
        disable_engine();
        settle();
        check_status();
        enable();
        settle();
      end
    end

    // Shadow write then request: both accepted, the write lands first
    start_traffic(4);
    for (int gap = 0; gap < 4; gap++) begin
      first = make_frame(0, 0, ADDR_SHADOW_LO + (gap + 1) * 4, 32'h1000_0200 * (gap + 1));
      post_frame(first);
      post_idle(gap);
      second = make_frame(0, 0, ADDR_TUNE_REQ, {18'd0, 6'(gap + 1), 7'd0, 1'(gap % 2)});
      second.next_views = 5'b1 << VIEW_BUSY;
      post_frame(second);
      wait_frame(second);
      if (!first.accepted || !second.accepted)
        fail("shadow write and request not both accepted");
      wait_samples(gap % 2, 12);
      disable_engine();
      settle();
      check_status();
      enable();
      settle();
      wait_samples(0, 4);
    end
    stop_traffic();

    // Enable, then a setup write and a request; disable, then a table write
    for (int gap = 0; gap < 4; gap++) begin
      disable_engine();
      settle();
      first = make_frame(0, 0, ADDR_CTRL, 1);
      first.next_views = 5'b1 << VIEW_ENABLED;
      post_frame(first);
      post_idle(gap);
      post_frame(make_frame(0, 0, ADDR_NCO + 8'h21, 32'h0BAD_0BAD));
      post_idle(gap);
      second = make_frame(0, 0, ADDR_TUNE_REQ, 32'h0000_0300);
      second.next_views = 5'b1 << VIEW_BUSY;
      post_frame(second);
      wait_frame(second);
      settle();
      first = make_frame(0, 0, ADDR_CTRL, 0);
      first.next_views = (5'b1 << VIEW_DRAINING) | (5'b1 << VIEW_DISABLED);
      post_frame(first);
      post_idle(gap);
      post_frame(make_frame(0, 0, ADDR_RAMP + 8'h22, 32'h0000_0BAD));
      post_idle(gap);
      post_frame(make_frame(0, 0, ADDR_FREQ1, 32'h0BAD_0BAD));
      wait_ring_idle();
      settle();
      check_status();
      check_error();
      write(ADDR_ERR_CLEAR, 1);
      enable();
      settle();
    end

    // Traffic shows what every accepted write did
    start_traffic(2);
    wait_samples(0, 40);

    // Disable with samples in flight, then STATUS reads back to back. The
    // first read that shows the core draining is followed at once by a shadow
    // write, which the drain must accept.
    load_profile(1, 12, PROFILE_TAPS[12]);
    wait_ring_idle();
    for (int gap = 0; gap < 12; gap++) begin
      post_idle(gap);
      first = make_frame(0, 0, ADDR_CTRL, 0);
      first.next_views = (5'b1 << VIEW_DRAINING) | (5'b1 << VIEW_DISABLED);
      post_frame(first);
      for (int n = 0; n < 8; n++) begin
        second = make_frame(1, 0, ADDR_STATUS, next_random());
        second.read_expect = 1;
        second.read_mask   = 1;
        second.probe       = 1;
        second.follow      = make_frame(0, 0, (gap % 2 ? ADDR_SHADOW_HI : ADDR_SHADOW_LO) + 12 * 4 + gap / 2 % 4, next_random());
        post_frame(second);
      end
      wait_ring_idle();
      settle();
      check_status();
      check_error();
      write(ADDR_ERR_CLEAR, 1);
      enable();
      settle();
    end
    $display("DRAIN %0d shadow writes followed a read that showed the core draining", drain_probes);
    if (drain_probes == 0)
      fail("no STATUS read saw the core draining, so the case is not covered");

    // A fade onto the profile written during the drains
    tune(0, 12, 32'h0765_4321, accepted);
    if (!accepted)
      fail("tuning request refused");
    wait_fade_end(0);
    wait_samples(0, 20);
    finish_run();
  endtask

  // Each reset alone, mid-traffic and mid-fade, with an access right after
  task automatic run_resets();
    bit     accepted;
    ring_frame f;
    bring_up(1);
    tone_amp  = '{1000.0, 800.0};
    noise_amp = '{20, 20};
    start_traffic(4);
    wait_samples(0, 20);

    // Core reset of 30 ns between ring edges, after six writes
    while (queue_writes % 8 != 5)
      write(ADDR_TUNE_FREQ, 32'h0300_0000 + queue_writes);
    write(ADDR_CTRL, 1);
    settle(4);
    @(posedge ring_clk);
    #4.0;
    core_reset_pulse(30.0);
    // A sample in the first cycle after the release, a frame at the next ring edge
    inject_sample(first_cycle_from($realtime), 0, 300, -300);
    f = make_frame(0, 0, ADDR_ACTIVE_LO + 8, 32'h0BAD_0BAD);
    post_frame(f);
    wait_frame(f);
    settle(24);
    check_status();
    check_error();
    // The old enable must not run again
    wait_samples(1, 6);
    check_status();
    configure(32'h0123_4567, 1, 32'hF765_4321, 0);
    enable();
    settle();
    wait_samples(0, 40);

    // Core reset of 3 ns mid-fade; frames at the first two ring edges after it
    tune(0, 4, 32'h0412_3456, accepted);
    if (!accepted)
      fail("retune refused");
    wait_samples(0, 50);
    settle(4);
    @(posedge ring_clk);
    #11.0;
    core_reset_pulse(3.0);
    post_frame(make_frame(0, 0, ADDR_SHADOW_LO + 8'h0C, 32'h0BAD_0BAD));
    post_frame(make_frame(0, 0, ADDR_TUNE_FREQ, 32'h0BAD_0BAD));
    wait_ring_idle();
    settle(24);
    check_status();
    configure(32'h0123_4567, 1, 32'hF765_4321, 0);
    enable();
    settle();
    wait_samples(0, 30);

    // Long core reset: frames during it and at each ring edge after it
    @(posedge ring_clk);
    #6.0;
    fork
      core_reset_pulse(12.0 * RING_PERIOD);
    join_none
    repeat (3) @(negedge ring_clk);
    for (int n = 0; n < 4; n++)
      post_frame(make_frame(0, 0, ADDR_SHADOW_LO + 8'h20 + n, 32'h0BAD_0BAD));
    wait_ring_idle();
    for (int n = 0; n < 4; n++) begin
      post_frame(make_frame(0, 0, ADDR_CTRL, 1));
      post_idle(n);
    end
    wait_ring_idle();
    settle(24);
    check_status();
    check_error();
    configure(32'h0123_4567, 1, 32'hF765_4321, 0);
    enable();
    settle();
    wait_samples(0, 20);

    // Long ring reset: the core streams on, frames after it are refused at first
    @(posedge ring_clk);
    #5.0;
    ring_reset_pulse(10.0 * RING_PERIOD - 2.0);
    for (int n = 0; n < 4; n++)
      post_frame(make_frame(0, 0, ADDR_SHADOW_LO + 8'h24 + n, 32'h0BAD_0BAD));
    wait_ring_idle();
    settle(24);
    check_status();
    check_error();
    wait_samples(0, 10);

    // Ring resets swept over the core clock phase, after writes that must not run twice
    for (int sweep = 0; sweep < 8; sweep++) begin
      tune(1, sweep % 8, 32'h0500_0000 + sweep, accepted);
      disable_engine();
      settle();
      enable();
      settle();
      @(posedge core_clk);
      #(0.2 + core_period * sweep / 8.0);
      ring_reset_pulse(sweep % 2 ? 6.0 : 45.0);
      // A sample in the first core cycle after it, and a frame from the first ring edge the node takes
      f = make_frame(0, 0, ADDR_SHADOW_LO + 8'h14, 32'h0BAD_0BAD);
      post_frame(f);
      inject_sample(first_cycle_from($realtime), sweep % 2, 700 - 100 * sweep, 100 * sweep - 300);
      wait_frame(f);
      settle(24);
      check_status();
      check_error();
      wait_samples(1, 4);
    end

    // Ring reset mid-fade: the fade completes, the first shadow write is refused
    tune(1, 6, 32'h0600_0000, accepted);
    if (!accepted)
      fail("retune refused");
    wait_samples(1, 40);
    @(posedge ring_clk);
    #9.0;
    ring_reset_pulse(17.0);
    f = make_frame(0, 0, ADDR_SHADOW_LO + 8'h18, 32'h0BAD_0BAD);
    post_frame(f);
    wait_frame(f);
    if (f.accepted)
      fail("shadow write accepted after a ring reset during a fade");
    settle(24);
    check_status();
    wait_fade_end(1);
    wait_samples(1, 6);
    settle();
    check_status();

    // Queued writes are dropped at either reset; both slots read word 0 next
    disable_engine();
    settle();
    for (int which = 0; which < 2; which++) begin
      f = make_frame(0, 0, ADDR_NCO, 32'h7000_7000 + which);
      post_frame(f);
      // The reset asserts 3 ns after the edge that registers the last word
      @(posedge ring_clk);
      while (!f.sent)
        @(posedge ring_clk);
      #3.0;
      if (which == 0) begin
        core_reset_pulse(25.0);
      end else begin
        ring_reset_pulse(25.0);
        post_frame(make_pass_frame());
      end
      wait_frame(f);
      if (!f.accepted)
        fail("table write refused while disabled");
      settle(24);
      if (which == 0)
        configure(32'h0123_4567, 1, 32'hF765_4321, 0);
    end
    enable();
    settle();
    wait_samples(0, 30);
    $display("RELEASE %0d ring resets: valid words on the first three edges after a release %0d, %0d and %0d",
             ring_resets, release_words[0], release_words[1], release_words[2]);
    if (release_words[1] <= ring_resets || release_words[2] < ring_resets)
      fail("a ring reset release met no valid word, so the case is not covered");
    finish_run();
  endtask

  // Rate-contract violations during a fade, single and in bursts
  task automatic run_rate();
    bit accepted;
    bring_up(0);
    tone_amp = '{1000.0, 1000.0};
    start_traffic(4);
    wait_samples(0, 40);
    tune(0, 3, 32'h0456_789A, accepted);
    if (!accepted)
      fail("retune refused");
    wait_samples(0, 20);

    // Single early sample of each slot, between lawful ones
    @(negedge core_clk);
    while (!scheduled(1)) @(negedge core_clk);
    inject_sample(cyc + 2, 1, 500, 500);
    wait_samples(0, 3);
    @(negedge core_clk);
    while (!scheduled(0)) @(negedge core_clk);
    inject_sample(cyc + 2, 0, -500, 500);
    wait_samples(0, 10);
    settle();
    check_error();

    // Bursts: the fading slot on consecutive cycles, then both slots interleaved
    @(negedge core_clk);
    while (!scheduled(0)) @(negedge core_clk);
    inject_sample(cyc + 1, 0, 100, 200);
    inject_sample(cyc + 2, 0, 300, 400);
    inject_sample(cyc + 3, 0, -700, 800);
    wait_samples(0, 6);
    @(negedge core_clk);
    while (!scheduled(1)) @(negedge core_clk);
    inject_sample(cyc + 1, 0, 2047, -2048);
    inject_sample(cyc + 2, 1, -2048, 2047);
    inject_sample(cyc + 3, 0, 1000, 1000);
    wait_samples(0, 8);
    write(ADDR_ERR_CLEAR, 32'h301);
    settle();
    check_error();

    // One sample a cycle early, then the lawful stream goes on
    @(negedge core_clk);
    while (!scheduled(1)) @(negedge core_clk);
    inject_sample(cyc + ROUND - 1, 1, 1500, 1500);
    wait_fade_end(0);
    wait_samples(0, 10);
    settle();
    check_error();
    check_status();
    write(ADDR_ERR_CLEAR, 32'h301);
    settle();
    check_error();
    finish_run();
  endtask

  // Level loop cases, bit-exact, with the level after each fade checked.
  // The mean output magnitude after a fade must lie within 1 dB of the one
  // before it, or of the reference the fade used when the band was empty.
  real level_tolerance_db = 1.0;

  task automatic measure(bit slot, int count, output real level, output longint clips);
    clear_levels();
    wait_samples(slot, count);
    wait_cycles(LATENCY + 1);
    level = mean_level(slot);
    clips = clipped[slot];
  endtask

  task automatic check_level(string name, real level_before, real level_after, longint clips);
    real ratio_db;
    if (level_before <= 0.0 || level_after <= 0.0) begin
      fail($sformatf("%s: no level measured", name));
      return;
    end
    ratio_db = 20.0 * $log10(level_after / level_before);
    $display("LEVEL %s: before %0.1f after %0.1f (%0.2f dB), %0d clipped", name, level_before, level_after, ratio_db, clips);
    if (ratio_db > level_tolerance_db || ratio_db < -level_tolerance_db)
      fail($sformatf("%s: level after the fade off by %0.2f dB", name, ratio_db));
    if (clips != 0)
      fail($sformatf("%s: %0d saturated samples after the fade", name, clips));
  endtask

  task automatic power_fade(bit slot, int unsigned profile_id, int unsigned freq_word);
    bit accepted;
    tune(slot, profile_id, freq_word, accepted);
    if (!accepted)
      fail("retune refused");
  endtask

  // Waits until the fade's step 0 has been scored, so that later input
  // changes cannot reach the reference captured there
  task automatic wait_fade_start();
    int guard;
    guard = 0;
    while (!cands[0].fade_running && guard < 40 * ROUND) begin
      @(negedge core_clk);
      guard++;
    end
    if (!cands[0].fade_running)
      fail("fade did not start");
  endtask

  task automatic run_power();
    real    level_before;
    real    level_after;
    longint clips;
    real    reference;
    bit     accepted;
    int     tries;
    longint gain_before;
    int     clamp_mark;

    power_up();
    load_nco_quarter();
    load_ramp(0);
    load_profile_sets(8);
    configure(32'h0123_4567, 1, 32'h0765_4321, 0);
    settle();
    tone_amp  = '{980.0, 900.0};
    tone_step = '{0.02, -0.03};
    noise_amp = '{4, 4};
    start_traffic(4);

    // Retune straight after the enable: the stored reference applies
    enable();
    accepted = 0;
    tries    = 0;
    while (!accepted && tries < 12) begin
      tune(0, 1, 32'h0123_4567, accepted);
      tries++;
    end
    if (!accepted)
      fail("retune after the enable never accepted");
    wait_fade_start();
    if (cands[0].reference[0] != 16384)
      fail($sformatf("retune after the enable captured %0d", cands[0].reference[0]));
    wait_fade_end(0);
    measure(0, 32, level_after, clips);
    reference = real'(cands[0].reference[0]) / 8.0;
    check_level("after enable", reference, level_after, clips);

    // Empty band to a weak carrier: the stored reference applies, no wind-up
    tone_amp[0]  = 0.0;
    noise_amp[0] = 0;
    wait_samples(0, 48);
    power_fade(0, 0, 32'h0111_1111);
    wait_fade_start();
    tone_amp[0] = 250.0;
    wait_fade_end(0);
    measure(0, 32, level_after, clips);
    reference = real'(cands[0].reference[0]) / 8.0;
    check_level("empty to carrier", reference, level_after, clips);
    if (cands[0].gain[0] >= 65535)
      fail("gain wound up to its limit from an empty band");

    // Weak to strong: the output clips, and the gain must still come down
    tone_amp[0] = 60.0;
    wait_samples(0, 48);
    measure(0, 32, level_before, clips);
    gain_before = cands[0].gain[0];
    power_fade(0, 4, 32'h0123_4567);
    wait_fade_start();
    clear_levels();
    tone_amp[0] = 2047.0;
    wait_samples(0, 12);
    wait_cycles(LATENCY + 1);
    if (clipped[0] == 0)
      fail("weak to strong: the output never clipped, so the case is not covered");
    wait_fade_end(0);
    measure(0, 32, level_after, clips);
    check_level("weak to strong", level_before, level_after, clips);
    if (cands[0].gain[0] * 4 > gain_before)
      fail("weak to strong: the gain did not come down");

    // Carrier lost during the fade and back before its end
    wait_samples(0, 40);
    measure(0, 32, level_before, clips);
    power_fade(0, 1, 32'h0123_4567);
    wait_fade_start();
    wait_samples(0, 60);
    tone_amp[0] = 0.0;
    wait_samples(0, 60);
    tone_amp[0] = 2047.0;
    wait_fade_end(0);
    measure(0, 32, level_after, clips);
    check_level("carrier lost", level_before, level_after, clips);

    // Through an empty band and back to a carrier
    tone_amp[0] = 1000.0;
    wait_samples(0, 40);
    measure(0, 32, level_before, clips);
    power_fade(0, 0, 32'h0123_4567);
    wait_fade_start();
    tone_amp[0] = 0.0;
    wait_fade_end(0);
    wait_samples(0, 8);
    settle(4);
    power_fade(0, 1, 32'h0123_4567);
    wait_fade_start();
    tone_amp[0] = 1000.0;
    wait_fade_end(0);
    measure(0, 32, level_after, clips);
    check_level("through an empty band", level_before, level_after, clips);

    // A core reset brings both gains back to unity, then a strong carrier
    // drops about 29 dB once its fade has started: the gain climbs to its
    // upper limit, where it must stop at 65535
    settle(4);
    @(posedge ring_clk);
    #7.0;
    core_reset_pulse(40.0);
    settle(24);
    configure(32'h0123_4567, 1, 32'h0765_4321, 0);
    enable();
    settle();
    tone_amp[0]  = 2047.0;
    noise_amp[0] = 2;
    wait_samples(0, 48);
    clamp_mark = cands[0].clamps_high[0];
    power_fade(0, 7, 32'h0123_4567);
    wait_fade_start();
    tone_amp[0] = 75.0;
    wait_fade_end(0);
    $display("GAIN upper limit: slot 0 reference %0d, gain %0d, %0d updates clamped",
             cands[0].reference[0], cands[0].gain[0], cands[0].clamps_high[0] - clamp_mark);
    if (cands[0].clamps_high[0] == clamp_mark)
      fail("upper limit: the gain never reached 65535, so the case is not covered");

    // Weak carrier just above the floor, then a strong one in the fade: the
    // gain falls to its lower limit, where it must stop at 256
    tone_amp[1]  = 80.0;
    noise_amp[1] = 2;
    wait_samples(1, 48);
    clamp_mark = cands[0].clamps_low[1];
    power_fade(1, 7, 32'h0765_4321);
    wait_fade_start();
    tone_amp[1] = 2047.0;
    wait_fade_end(1);
    $display("GAIN lower limit: slot 1 reference %0d, gain %0d, %0d updates clamped",
             cands[0].reference[1], cands[0].gain[1], cands[0].clamps_low[1] - clamp_mark);
    if (cands[0].clamps_low[1] == clamp_mark)
      fail("lower limit: the gain never reached 256, so the case is not covered");

    settle();
    check_status();
    finish_run();
  endtask

  // Samples in every cycle around the first accepted one after an enable
  task automatic run_enable_window();
    bit          accepted;
    ring_frame   f;
    longint      start;
    bit          slot;
    int unsigned word;
    power_up();
    load_nco_random();
    load_ramp(2);
    load_profiles_random(4);
    configure(next_random(), 1, next_random(), 2);
    settle();

    for (int round_index = 0; round_index < 4; round_index++) begin
      post_idle(round_index);
      wait_ring_idle();
      f = make_frame(0, 0, ADDR_CTRL, 1);
      f.next_views = 5'b1 << VIEW_ENABLED;
      post_frame(f);
      wait_frame(f);
      // Every cycle from before the earliest start to past the latest
      start = cyc;
      for (longint at = start + 1; at < start + 40; at++) begin
        slot = round_index == 1 ? at[1] : (round_index == 2 ? next_random() & 1 : at[0]);
        inject_sample(at, slot, random_range(-2048, 2047), random_range(-2048, 2047));
      end
      wait_cycles(45);
      random_values = '{1, 1};
      start_traffic(1 + round_index * 2);
      wait_samples(0, 10);
      if (round_index == 3) begin
        settle(4);
        power_fade(1, 3, next_random());
        wait_samples(1, 12);
      end
      disable_engine();
      stop_traffic();
      settle();
      check_error();
      write(ADDR_ERR_CLEAR, 32'h301);
      // New words where each slot will read next, and a new first ramp weight
      for (int s = 0; s < 2; s++) begin
        word = next_random();
        write(ADDR_NCO + cands[0].phase[s][29:22], word);
      end
      write(ADDR_RAMP, next_random() & 'hFFFF);
      settle();
    end
    finish_run();
  endtask

  // Disable during a running fade and during a requested one
  task automatic run_disable_fade();
    bit accepted;
    ring_frame f;
    bring_up(0);
    tone_amp = '{1000.0, 1000.0};
    start_traffic(6);
    wait_samples(1, 40);

    // Running fade
    tune(1, 5, 32'h0222_3333, accepted);
    if (!accepted)
      fail("retune refused");
    wait_samples(1, 60);
    f = make_frame(0, 0, ADDR_CTRL, 0);
    f.next_views = (5'b1 << VIEW_DRAINING) | (5'b1 << VIEW_DISABLED) | (5'b1 << VIEW_BUSY);
    post_frame(f);
    post_frame(make_frame(0, 0, ADDR_TUNE_REQ, 32'h0000_0400));
    wait_ring_idle();
    settle();
    check_status();
    enable();
    settle();
    check_status();
    wait_samples(1, 30);

    // Requested fade with no sample of its slot yet
    traffic_on[0] = 0;
    tune(0, 6, 32'h0333_4444, accepted);
    if (!accepted)
      fail("retune refused");
    wait_cycles(4 * ROUND);
    disable_engine();
    settle();
    check_status();
    enable();
    settle();
    start_traffic(6);
    wait_samples(0, 30);
    check_status();
    finish_run();
  endtask

  // Saturation in every stage, with random tables and frames for other nodes
  task automatic run_saturation();
    bit accepted;
    power_up();
    load_nco_random();
    load_ramp(2);
    for (int p = 0; p < 4; p++) begin
      load_profile(0, p, PROFILE_TAPS[p == 0 ? 6 : (p == 1 ? 4 : p + 8)]);
      load_profile(1, p, PROFILE_TAPS[p == 0 ? 14 : (p == 1 ? 12 : p)]);
    end
    wait_ring_idle();
    configure(32'h1234_5678, 0, 32'h8765_4321, 1);
    settle();
    enable();
    settle();
    random_values = '{1, 1};
    start_traffic(3);
    wait_samples(0, 40);
    tune(0, 1, 32'h0FED_CBA9, accepted);
    pass_frames(4);
    wait_samples(0, 120);
    random_values = '{0, 0};
    tone_amp  = '{2047.0, 2047.0};
    tone_step = '{0.003, -0.002};
    noise_amp = '{0, 0};
    wait_fade_end(0);
    settle();
    tune(1, 0, 32'h2222_2222, accepted);
    pass_frames(4);
    wait_fade_end(1);
    wait_samples(1, 10);
    settle();
    check_status();
    finish_run();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // Index of the first rising ring edge after time t; edge n sets rcyc to n
  function automatic longint ring_edge_after(realtime t);
    return longint'($floor((t - ring_start) / RING_PERIOD)) + 2;
  endfunction

  // At least 2 ns from every ring clock edge, rising or falling
  function automatic bit ring_phase_ok(realtime t);
    realtime since;
    since = t - ring_start;
    since = since - RING_PERIOD * $floor(since / RING_PERIOD);
    return (since > 2.0 && since < RING_PERIOD / 2.0 - 2.0) ||
           (since > RING_PERIOD / 2.0 + 2.0 && since < RING_PERIOD - 2.0);
  endfunction

  // At least 1 ns from every rising ring edge
  function automatic bit clear_of_rising_ring_edge(realtime t);
    realtime since;
    since = t - ring_start;
    since = since - RING_PERIOD * $floor(since / RING_PERIOD);
    return since >= 1.0 && since <= RING_PERIOD - 1.0;
  endfunction

  // First ring edge at which the node decides frames with the crossing
  // released, for a flag set at set_time and the later reset risen at
  // rise_time. The flag falls on the later of the first ring edge after the
  // rise and the fourth after the third core edge after the set; the node
  // sees it three ring edges later.
  function automatic longint crossing_resume_edge(realtime set_time, realtime rise_time);
    longint handshake;
    longint release_edge;
    handshake    = ring_edge_after(edge_time(first_cycle_from(set_time) + 2)) + 3;
    release_edge = ring_edge_after(rise_time);
    if (handshake > release_edge)
      release_edge = handshake;
    return release_edge + 3;
  endfunction

  // Stops at the falling core edge before an edge that delivers a result of slot 0
  task automatic wait_result_due();
    longint due;
    due = traffic_anchor[0] + LATENCY;
    while (due <= cyc + 1 || !ring_phase_ok(edge_time(due - 1) + core_half))
      due += ROUND;
    while (cyc < due - 1)
      @(negedge core_clk);
  endtask

  // Reset in test mode, of the ring (kind 0), the core (1), both with the
  // ring released last (2) or both with the core released last (3). A long
  // reset lasts about ten ring cycles, and the later release comes 10 ns
  // after a rising ring edge. A short one is a pulse between two edges of
  // the clock it resets. A write probe follows, with its address word on the
  // first edge at which the node works with the crossing released, or on
  // the edge before, where it must be refused.
  task automatic test_mode_reset(int kind, bit long_reset, bit accept);
    bit        core;
    bit        ring;
    realtime   width;
    realtime   set_time;
    realtime   rise_time;
    longint    address_edge;
    longint    next_edge;
    ring_frame f;
    ring_word  w;

    core  = kind != 0;
    ring  = kind != 1;
    width = core ? 3.0 : 6.0;
    wait_ring_idle();

    // Assertion
    if (long_reset && core) begin
      wait_result_due();
    end else if (long_reset) begin
      @(posedge ring_clk);
      #10.0;
    end else begin
      forever begin
        @(posedge core_clk);
        if (ring_phase_ok($realtime + 2.0) && ring_phase_ok($realtime + 2.0 + width) &&
            ring_edge_after($realtime + 2.0) == ring_edge_after($realtime + 2.0 + width) &&
            clear_of_rising_ring_edge(edge_time(cyc + 3)))
          break;
      end
      #2.0;
    end
    set_time = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
      if (long_reset)
        core_resets.push_back(cyc + 1 - LATENCY);
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_resets++;
      err0       = 0;
      err0_known = 1;
    end
    post_views = core && long_reset ? 5'b1 << VIEW_DISABLED : views_of_cands();
    note_reset_assert();

    // Release
    if (long_reset) begin
      repeat (kind >= 2 ? 7 : 10) @(posedge ring_clk);
      #10.0;
      if (kind == 2) begin
        clear_of_core_edge();
        core_rst_n = 1'b1;
      end
      if (kind == 3)
        ring_rst_n = 1'b1;
      if (kind >= 2) begin
        repeat (3) @(posedge ring_clk);
        #10.0;
      end
      if (kind == 0 || kind == 2)
        ring_rst_n = 1'b1;
      if (kind == 1 || kind == 3) begin
        clear_of_core_edge();
        core_rst_n = 1'b1;
      end
    end else begin
      #(width);
      if (core)
        core_rst_n = 1'b1;
      else
        ring_rst_n = 1'b1;
    end
    rise_time = $realtime;

    // Valid words up to the probe, which the node forwards from the first
    // edge after the release; the next edge's word is driven at the falling
    // edge before it
    address_edge = crossing_resume_edge(set_time, rise_time) - (accept ? 0 : 1);
    next_edge    = ring_edge_after(rise_time) + (ring_phase() < RING_PERIOD / 2.0 ? 0 : 1);
    if (address_edge - 1 < next_edge)
      fail("bench: the probe cannot reach its edge");
    ring_tx.delete();
    while (next_edge < address_edge - 1) begin
      w = new(1, 0, 16'(next_random()), null);
      ring_tx.push_back(w);
      next_edge++;
    end
    f = make_frame(0, 0, ADDR_TUNE_FREQ, next_random());
    f.force_outcome = accept ? OUTCOME_ACCEPT : OUTCOME_REFUSE;
    post_frame(f);
    wait_frame(f);
    settle(24);
    check_status();
    check_error();
  endtask

  // Lowers scan_mode and resets both domains as at power-up
  task automatic leave_test_mode();
    clear_of_core_edge();
    scan_mode        = 1'b0;
    values_undefined = 0;
    @(posedge ring_clk);
    #6.0;
    clear_of_core_edge();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_resets++;
    err0        = 0;
    err0_known  = 1;
    err_dropped = 0;
    core_resets.push_back(cyc + 3 - LATENCY);
    post_views = 5'b1 << VIEW_DISABLED;
    note_reset_assert();
    repeat (6) @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
    post_release_words();
    repeat (2) @(posedge ring_clk);
    #13.0;
    clear_of_core_edge();
    core_rst_n = 1'b1;
    settle(24);
  endtask

  // Capture in test mode: the direct resets, the crossing release, the ring
  // node, table writes that are lost, and the return to functional use
  task automatic run_test_mode();
    bit accepted;
    if (3.0 * core_period > RING_PERIOD - 2.0)
      fail("bench: fewer than three core edges in a ring cycle");
    bring_up(0);
    tone_amp  = '{900.0, 1100.0};
    noise_amp = '{30, 30};
    start_traffic(4);
    wait_samples(0, 30);
    drain_outputs();
    settle();

    // Enter test mode with both resets high
    clear_of_core_edge();
    scan_mode        = 1'b1;
    values_undefined = 1;
    start_traffic(4);
    wait_samples(0, 10);
    check_status();

    // Short pulses set the crossing flag and reset no core register
    for (int accept = 0; accept < 2; accept++) begin
      test_mode_reset(1, 0, accept);
      test_mode_reset(0, 0, accept);
      wait_samples(0, 4);
    end

    // Long resets of each kind; a core reset lands on a due result
    for (int kind = 0; kind < 4; kind++) begin
      for (int accept = 0; accept < 2; accept++) begin
        test_mode_reset(kind, 1, accept);
        if (kind != 0) begin
          enable();
          settle();
        end
        wait_samples(0, 8);
      end
    end

    // Table writes are accepted and never reach a memory
    stop_traffic();
    disable_engine();
    settle();
    for (int p = 0; p < 2; p++) begin
      for (int step = 0; step < COEF_STEPS; step++) begin
        write_reg(ADDR_ACTIVE_LO + p * 4 + step, next_random(), -1, 5'b0, accepted);
        if (!accepted)
          fail("table write refused in test mode");
        write_reg(ADDR_ACTIVE_HI + p * 4 + step, next_random(), -1, 5'b0, accepted);
        if (!accepted)
          fail("table write refused in test mode");
      end
    end
    write_reg(ADDR_NCO, next_random(), -1, 5'b0, accepted);
    if (!accepted)
      fail("table write refused in test mode");
    settle();
    enable();
    settle();
    start_traffic(4);
    wait_samples(0, 10);
    drain_outputs();
    settle();

    // Leave test mode, then reset both domains as at power-up
    leave_test_mode();
    check_status();
    check_error();
    if (view_set != (5'b1 << VIEW_DISABLED))
      fail("engine not disabled after leaving test mode");

    // Functional traffic against the tables loaded before the test
    configure(32'h0123_4567, 1, 32'hF765_4321, 0);
    settle();
    enable();
    settle();
    start_traffic(4);
    wait_samples(0, 40);
    drain_outputs();
    settle();
    check_status();
    check_error();
    finish_run();
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================

  localparam int MBIST_DONE_FIRST = 7941;
  localparam int MBIST_DONE_LAST  = 7957;

  typedef struct {
    bit       fail;
    int       memory;
    int       address;
    int       bit_index;
    bit [5:0] flags;
  } mbist_record_t;

  // Words of the test elements; A is 0x55555555
  typedef enum int {
    WORD_D,
    WORD_NOT_D,
    WORD_ZERO,
    WORD_ONES,
    WORD_A,
    WORD_NOT_A
  } march_word_e;

  typedef struct {
    bit          write;
    march_word_e value;
    march_word_e mask;
  } march_op_t;

  typedef struct {
    int        phase;
    bit        down;
    int        count;
    march_op_t ops [2];
  } march_element_t;

  march_element_t march [$];
  fault_t         fault_plan [$];
  sram_array      reference_memory [6];
  bit             reference_known = 0;
  int             sessions_taken  = 0;

  function automatic march_op_t march_op(bit write, march_word_e value, march_word_e mask = WORD_ONES);
    march_op_t op;
    op.write = write;
    op.value = value;
    op.mask  = mask;
    return op;
  endfunction

  function automatic void add_element(int phase, bit down, march_op_t first, march_op_t second, int count);
    march_element_t element;
    element.phase  = phase;
    element.down   = down;
    element.count  = count;
    element.ops[0] = first;
    element.ops[1] = second;
    march.push_back(element);
  endfunction

  // March C- on the solid and the checkerboard background, then the mask phase
  function automatic void build_march();
    march_op_t none;
    none = march_op(0, WORD_ZERO);
    march.delete();
    for (int phase = 1; phase <= 2; phase++) begin
      add_element(phase, 0, march_op(1, WORD_D), none, 1);
      add_element(phase, 0, march_op(0, WORD_D), march_op(1, WORD_NOT_D), 2);
      add_element(phase, 0, march_op(0, WORD_NOT_D), march_op(1, WORD_D), 2);
      add_element(phase, 1, march_op(0, WORD_D), march_op(1, WORD_NOT_D), 2);
      add_element(phase, 1, march_op(0, WORD_NOT_D), march_op(1, WORD_D), 2);
      add_element(phase, 0, march_op(0, WORD_D), none, 1);
    end
    add_element(3, 0, march_op(1, WORD_ZERO), none, 1);
    add_element(3, 0, march_op(1, WORD_ONES, WORD_A), march_op(0, WORD_A), 2);
    add_element(3, 0, march_op(1, WORD_ZERO, WORD_NOT_A), march_op(0, WORD_A), 2);
    add_element(3, 0, march_op(1, WORD_ONES, WORD_NOT_A), march_op(0, WORD_ONES), 2);
    add_element(3, 0, march_op(1, WORD_ZERO, WORD_A), march_op(0, WORD_NOT_A), 2);
    add_element(3, 0, march_op(1, WORD_ONES, WORD_NOT_A), march_op(0, WORD_NOT_A), 2);
  endfunction

  function automatic logic [31:0] march_word(march_word_e code, int phase, int address);
    logic [31:0] background;
    background = phase == 1 ? 32'h0000_0000 : (address % 2 ? 32'hAAAA_AAAA : 32'h5555_5555);
    case (code)
      WORD_D:     return background;
      WORD_NOT_D: return ~background;
      WORD_ZERO:  return 32'h0000_0000;
      WORD_ONES:  return 32'hFFFF_FFFF;
      WORD_A:     return 32'h5555_5555;
      default:    return 32'hAAAA_AAAA;
    endcase
  endfunction

  // Runs one session on six abstract memories with the plan's faults and
  // records the first failing read and the memories that failed
  function automatic mbist_record_t run_march(int session, sram_array memories [6]);
    mbist_record_t result;
    logic [31:0]   word;
    logic [31:0]   diff;
    int            address;
    int            accesses;
    result   = '{0, 0, 0, 0, 6'b0};
    accesses = 0;
    for (int m = 0; m < 6; m++) begin
      memories[m].fault_on = 0;
      foreach (fault_plan[n]) begin
        if (fault_plan[n].session == session && fault_plan[n].memory == m) begin
          memories[m].fault    = fault_plan[n];
          memories[m].fault_on = 1;
        end
      end
    end
    foreach (march[e]) begin
      for (int step = 0; step < 256; step++) begin
        address = march[e].down ? 255 - step : step;
        for (int k = 0; k < march[e].count; k++) begin
          accesses++;
          word = march_word(march[e].ops[k].value, march[e].phase, address);
          for (int m = 0; m < 6; m++) begin
            if (march[e].ops[k].write) begin
              memories[m].write(address, word, march_word(march[e].ops[k].mask, march[e].phase, address));
            end else begin
              diff = (memories[m].read(address) ^ word) & memories[m].word_mask();
              if (diff != 0) begin
                result.flags[m] = 1;
                if (!result.fail) begin
                  result.fail    = 1;
                  result.memory  = m;
                  result.address = address;
                  for (int b = 31; b >= 0; b--)
                    if (diff[b])
                      result.bit_index = b;
                end
              end
            end
          end
        end
      end
    end
    for (int m = 0; m < 6; m++)
      memories[m].fault_on = 0;
    if (accesses != 7936)
      fail($sformatf("bench: the test sequence has %0d accesses", accesses));
    return result;
  endfunction

  function automatic bit same_record(mbist_record_t a, mbist_record_t b);
    return a.fail == b.fail && a.flags == b.flags &&
           (!a.fail || (a.memory == b.memory && a.address == b.address && a.bit_index == b.bit_index));
  endfunction

  function automatic string record_text(mbist_record_t r);
    if (!r.fail)
      return "pass";
    return $sformatf("fail, memory %0d address %0d bit %0d, memories %b", r.memory, r.address, r.bit_index, r.flags);
  endfunction

  // Expected record of the next session. Where the contents before it are
  // not known, it is computed from all zeros and from all ones, and the
  // plan must not let the two differ.
  function automatic mbist_record_t reference_session(int session);
    mbist_record_t result;
    mbist_record_t other;
    sram_array     ones [6];
    int            bits;
    if (march.size() == 0) begin
      build_march();
      for (int m = 0; m < 6; m++) begin
        bits = memory_width(m);
        reference_memory[m] = new(bits);
      end
    end
    if (!reference_known) begin
      for (int m = 0; m < 6; m++) begin
        reference_memory[m].fill(32'h0000_0000);
        ones[m] = reference_memory[m].copy();
        ones[m].fill(32'hFFFF_FFFF);
      end
      other = run_march(session, ones);
    end
    result = run_march(session, reference_memory);
    if (!reference_known && !same_record(result, other))
      fail($sformatf("bench: session %0d depends on the memory contents before it (%s or %s)",
                     session, record_text(result), record_text(other)));
    reference_known = 1;
    return result;
  endfunction

  function automatic int unsigned mbist_status_word(mbist_record_t r, bit running, bit done, bit refused);
    return {22'd0, r.flags, refused, done && r.fail, done, running};
  endfunction

  function automatic int unsigned mbist_fail_word(mbist_record_t r);
    if (!r.fail)
      return 0;
    return {16'd0, 3'(r.memory), 8'(r.address), 5'(r.bit_index)};
  endfunction

  task automatic read_word(int unsigned addr, output bit [31:0] value);
    ring_frame f;
    f = make_frame(1, 8'd0, addr, next_random());
    post_frame(f);
    wait_frame(f);
    value = f.read_value;
  endtask

  task automatic check_mbist(mbist_record_t expected, bit running, bit done, bit refused);
    bit [31:0] status;
    bit [31:0] record;
    read_word(ADDR_MBIST_STATUS, status);
    read_word(ADDR_MBIST_FAIL, record);
    if (status != mbist_status_word(expected, running, done, refused) || record != mbist_fail_word(expected))
      fail($sformatf("session %0d: MBIST_STATUS %h MBIST_FAIL %h, expected %h and %h (%s)", sessions_taken,
                     status, record, mbist_status_word(expected, running, done, refused), mbist_fail_word(expected),
                     record_text(expected)));
  endtask

  // STATUS while a test runs: disabled, drained and test, busy aside
  task automatic check_status_in_test();
    read_reg(ADDR_STATUS, 32'h0000_0085 | (int'(cands[0].bank) << 5), 32'hFFFF_FFBF);
  endtask

  // Polls STATUS until the node's view is test
  task automatic wait_view_test();
    bit [31:0] value;
    int        polls;
    polls = 0;
    do begin
      repeat (2) @(negedge ring_clk);
      read_word(ADDR_STATUS, value);
      polls++;
    end while (!(value[7] && !value[6]) && polls < 40);
    if (!(value[7] && !value[6]))
      fail($sformatf("STATUS %h: the test never showed with busy low", value));
    view_set = 5'b1 << VIEW_TEST;
  endtask

  // Every write class and a tuning request, refused in view test
  task automatic writes_in_test();
    write(ADDR_NCO + 8'h21, 32'h0BAD_0BAD);
    write(ADDR_FREQ1, 32'h0BAD_0BAD);
    write(ADDR_SHADOW_HI + 8'h05, 32'h0BAD_0BAD);
    write(ADDR_ERR_CLEAR, 32'h0000_0303);
    write(ADDR_TUNE_REQ, 32'h0000_0201);
    write(ADDR_MBIST_CTRL, 32'h0000_0001);
    write(ADDR_CTRL, 32'h0000_0001);
  endtask

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  longint mbist_edge      = 0;
  longint mbist_done_edge = 0;
  bit     mbist_watching  = 0;

  // Raises mbist_start for the next rising edge, which is S
  task automatic pin_request();
    @(negedge core_clk);
    if (mbist_start !== 1'b0)
      fail("bench: mbist_start is already high");
    mbist_start = 1'b1;
    mbist_edge  = cyc + 1;
  endtask

  task automatic pin_release();
    @(negedge core_clk);
    mbist_start = 1'b0;
  endtask

  // Both pins low from S + 3, then mbist_done high within its window with
  // mbist_fail as expected
  task automatic watch_pins(bit expect_fail);
    longint start;
    start           = mbist_edge;
    mbist_watching  = 1;
    mbist_done_edge = 0;
    while (cyc < start + 3)
      @(negedge core_clk);
    while (mbist_done !== 1'b1 && cyc <= start + MBIST_DONE_LAST) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail($sformatf("mbist_done %b mbist_fail %b at S + %0d, expected both low", mbist_done, mbist_fail, cyc - start));
      @(negedge core_clk);
    end
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done still low at S + %0d", cyc - start));
    end else begin
      mbist_done_edge = cyc;
      if (cyc - start < MBIST_DONE_FIRST)
        fail($sformatf("mbist_done rose at S + %0d, before S + %0d", cyc - start, MBIST_DONE_FIRST));
      if (mbist_fail !== expect_fail)
        fail($sformatf("mbist_fail %b with mbist_done, expected %b", mbist_fail, expect_fail));
    end
    mbist_watching = 0;
  endtask

  // Pins low for a number of cycles from S + 3, for a request that is refused or stopped
  task automatic pins_stay_low(int cycles);
    while (cyc < mbist_edge + 3)
      @(negedge core_clk);
    repeat (cycles) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail($sformatf("mbist_done %b mbist_fail %b at S + %0d, expected both low", mbist_done, mbist_fail, cyc - mbist_edge));
      @(negedge core_clk);
    end
  endtask

  task automatic pins_stay(bit fail_value, int cycles);
    repeat (cycles) begin
      if (mbist_done !== 1'b1 || mbist_fail !== fail_value)
        fail($sformatf("mbist_done %b mbist_fail %b after the test, expected 1 and %b", mbist_done, mbist_fail, fail_value));
      @(negedge core_clk);
    end
  endtask

  // A whole test started by the pin, checked at the pins and over the ring.
  // With another_request the pin falls and rises again during the test.
  task automatic pin_session(bit another_request = 0, output mbist_record_t expected);
    sessions_taken++;
    expected = reference_session(sessions_taken);
    pin_request();
    if (another_request) begin
      mbist_watching = 1;
      fork
        watch_pins(expected.fail);
      join_none
      wait_cycles(300);
      pin_release();
      wait_cycles(20);
      @(negedge core_clk);
      mbist_start = 1'b1;
      wait (mbist_watching == 0);
    end else begin
      watch_pins(expected.fail);
    end
    pin_release();
    settle();
    check_mbist(expected, 0, 1, another_request);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic run_memory_test();
    string         plan;
    mbist_record_t expected;
    mbist_record_t cleared;
    fault_t        planted;
    ring_frame     first;
    ring_frame     second;
    bit            accepted;
    bit [31:0]     value;
    int            polls;

    plan = "";
    void'($value$plusargs("mbist_faults=%s", plan));
    if (!parse_plan(plan, fault_plan))
      fail($sformatf("malformed fault plan %s", plan));
    $display("MBIST %0d planted faults", fault_plan.size());
    cleared = '{0, 0, 0, 0, 6'b0};
    power_up();
    check_mbist(cleared, 0, 0, 0);

    // Core reset during a test: an early failure is recorded, then the
    // test stops and its results clear
    sessions_taken++;
    expected = reference_session(sessions_taken);
    pin_request();
    pins_stay_low(1200);
    pin_release();
    check_mbist(expected, 1, 0, 0);
    @(posedge ring_clk);
    #4.0;
    core_reset_pulse(30.0);
    reference_known = 0;
    settle(24);
    check_mbist(cleared, 0, 0, 0);
    pins_stay_low(20);

    // scan_mode raised in capture during a test: the test stops, then both
    // resets as after any test mode
    sessions_taken++;
    reference_known = 0;
    pin_request();
    pin_release();
    wait_cycles(1500);
    clear_of_core_edge();
    scan_mode = 1'b1;
    wait_cycles(4);
    settle();
    read_reg(ADDR_MBIST_STATUS, 32'h0, 32'h0000_0003);
    read_reg(ADDR_STATUS, 32'h0, 32'h0000_0080);
    pins_stay_low(40);
    leave_test_mode();
    check_mbist(cleared, 0, 0, 0);
    check_status();
    check_error();
    configure(32'h0123_4567, 1, 32'hF765_4321, 0);
    settle();

    // Production start. Two writes meet it before the node's view shows
    // the test: the first has its address word registered at the first ring
    // edge after S, so it is accepted and dropped; the second may be either.
    sessions_taken++;
    expected = reference_session(sessions_taken);
    @(posedge ring_clk);
    first = make_frame(0, 0, ADDR_FREQ0, 32'h0BAD_F00D);
    first.force_outcome = OUTCOME_ACCEPT;
    first.dropped       = 1;
    second = make_frame(0, 0, ADDR_CTRL, 1);
    second.force_outcome = OUTCOME_EITHER;
    second.dropped       = 1;
    second.next_views    = 5'b1 << VIEW_TEST;
    post_frame(first);
    post_frame(second);
    @(posedge ring_clk);
    pin_request();
    mbist_watching = 1;
    fork
      watch_pins(expected.fail);
    join_none
    wait_frame(second);
    err_dropped = 1;
    $display("MBIST the write behind the one that slipped in was %s", second.accepted ? "accepted" : "refused");
    wait_view_test();
    check_status_in_test();
    check_mbist(expected, 1, 0, 0);
    writes_in_test();
    // The start pin stays high through the end of the test and after it
    wait (mbist_watching == 0);
    pins_stay(expected.fail, 64);
    settle();
    check_mbist(expected, 0, 1, 0);
    check_error();
    pin_release();
    pins_stay(expected.fail, 16);
    write(ADDR_ERR_CLEAR, 32'h0000_0003);
    err_dropped = 0;
    settle();
    check_error();
    check_status();

    // Each fault class in each memory; the first test also meets another
    // request while it runs
    for (int index = 0; index < 36; index++) begin
      pin_session(index == 0, expected);
      planted = matrix_fault(sessions_taken, index);
      $display("MBIST session %0d: %s", sessions_taken, record_text(expected));
      if (!expected.fail || expected.memory != planted.memory)
        fail($sformatf("bench: the planted fault of session %0d is not found first", sessions_taken));
    end

    // Two memories failing at one read, then a later failure in a lower memory
    for (int n = 0; n < 2; n++) begin
      pin_session(0, expected);
      $display("MBIST session %0d: %s", sessions_taken, record_text(expected));
    end

    // Ring reset during a test: the test runs on and reads show it again
    sessions_taken++;
    expected = reference_session(sessions_taken);
    pin_request();
    mbist_watching = 1;
    fork
      watch_pins(expected.fail);
    join_none
    pin_release();
    settle(4);
    wait_view_test();
    wait_cycles(1000);
    @(posedge ring_clk);
    #5.0;
    ring_reset_pulse(6.0 * RING_PERIOD);
    settle(24);
    view_set = 5'b1 << VIEW_TEST;
    check_mbist(expected, 1, 0, 0);
    check_status_in_test();
    wait (mbist_watching == 0);
    settle();
    check_mbist(expected, 0, 1, 0);
    check_error();

    // Tables, traffic, then a start by pin while enabled: refused, and the
    // last results clear
    load_nco_quarter();
    load_ramp(0);
    load_profile_sets(8);
    reference_known = 0;
    settle();
    enable();
    settle();
    tone_amp  = '{900.0, 1100.0};
    noise_amp = '{30, 30};
    start_traffic(4);
    wait_samples(0, 30);
    pin_request();
    pins_stay_low(24);
    pin_release();
    settle();
    check_mbist(cleared, 0, 0, 1);

    // A start over the ring while enabled is refused by the node
    write(ADDR_MBIST_CTRL, 32'h0000_0001);
    settle();
    check_error();
    write(ADDR_ERR_CLEAR, 32'h0000_0001);
    wait_samples(0, 20);

    // Field use: disable, drained, start over the ring, busy low, results
    disable_engine();
    stop_traffic();
    settle();
    check_status();
    sessions_taken++;
    expected = reference_session(sessions_taken);
    write_reg(ADDR_MBIST_CTRL, 32'h0000_0001, -1, 5'b1 << VIEW_TEST, accepted);
    if (!accepted)
      fail("MBIST_CTRL start refused while drained");
    wait_view_test();
    check_status_in_test();
    writes_in_test();
    polls = 0;
    do begin
      repeat (48) @(negedge ring_clk);
      read_word(ADDR_MBIST_STATUS, value);
      polls++;
    end while (!value[1] && !value[3] && polls < 60);
    $display("MBIST ring start ended after %0d polls, MBIST_STATUS %h", polls, value[15:0]);
    settle();
    check_mbist(expected, 0, 1, 0);
    check_error();
    write(ADDR_ERR_CLEAR, 32'h0000_0001);
    settle();
    check_error();

    // Every table again, then traffic bit-exact through a fade and its swap
    load_nco_quarter();
    load_ramp(0);
    load_profile_sets(8);
    settle();
    enable();
    settle();
    start_traffic(4);
    wait_samples(0, 24);
    tune(0, 2, 32'h0765_4321, accepted);
    if (!accepted)
      fail("retune after the memory test refused");
    wait_fade_end(0);
    wait_samples(0, 24);
    settle();
    check_status();
    check_error();
    finish_run();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  // Each run stands in a process of its own, so that the simulator builds
  // each one as a separate routine and compiles them side by side.
  initial begin
    #1.0;
    if (test_name == "workload")
      run_workload();
  end

  initial begin
    #1.0;
    if (test_name == "bringup")
      run_bringup();
  end

  initial begin
    #1.0;
    if (test_name == "retune_offsets")
      run_retune_offsets();
  end

  initial begin
    #1.0;
    if (test_name == "frame_race")
      run_frame_race();
  end

  initial begin
    #1.0;
    if (test_name == "resets")
      run_resets();
  end

  initial begin
    #1.0;
    if (test_name == "rate")
      run_rate();
  end

  initial begin
    #1.0;
    if (test_name == "power")
      run_power();
  end

  initial begin
    #1.0;
    if (test_name == "enable_window")
      run_enable_window();
  end

  initial begin
    #1.0;
    if (test_name == "disable_fade")
      run_disable_fade();
  end

  initial begin
    #1.0;
    if (test_name == "saturation")
      run_saturation();
  end

  initial begin
    #1.0;
    if (test_name == "test_mode")
      run_test_mode();
  end

  initial begin
    #1.0;
    if (test_name == "memory_test")
      run_memory_test();
  end

  initial begin
    #1.0;
    if (!(test_name inside {"workload", "bringup", "retune_offsets", "frame_race", "resets", "rate", "power", "enable_window", "disable_fade", "saturation", "test_mode", "memory_test"})) begin
      fail($sformatf("unknown test %s", test_name));
      report_pass_or_fail();
    end
  end

  // The memory test run holds about forty tests of 60 us each
  initial begin
    #1.0;
    #(test_name == "memory_test" ? 3_600_000.0 : 3_000_000.0);
    fail("watchdog: run did not finish");
    report_pass_or_fail();
  end

endmodule
