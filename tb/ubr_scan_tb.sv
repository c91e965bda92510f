// ============================================================================
// ubr_scan_tb.sv : shift and flush of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module ubr_scan_tb;

  localparam int  CHAINS                 = ubr_pkg::SCAN_CHAINS;
  localparam real HALF_CYCLE             = 20.0;
  localparam int  MARGIN                 = 64;
  localparam int  MIN_TRANSITION_PERCENT = 40;
  localparam int  WATCHDOG_CYCLES        = 4000;

  logic                core_clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                core_rst_n;
  logic                ring_rst_n;
  logic                chan_valid;
  logic                chan_slot;
  logic [11:0]         chan_i;
  logic [11:0]         chan_q;
  logic                stk_valid;
  logic                stk_slot;
  logic [13:0]         stk_i;
  logic [13:0]         stk_q;
  logic                ring_in_valid;
  logic                ring_in_sof;
  logic [15:0]         ring_in_data;
  logic                ring_out_valid;
  logic                ring_out_sof;
  logic [15:0]         ring_out_data;
  logic                scan_en;
  logic                scan_mode;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic                mbist_start;
  logic                mbist_done;
  logic                mbist_fail;

  ubr_engine dut (.*);

  // Both clocks shift at 40 ns and in phase, so every chain moves on the
  // same edge. Each chain holds flops of one clock only.
  always #(HALF_CYCLE) core_clk = ~core_clk;
  always #(HALF_CYCLE) ring_clk = ~ring_clk;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A hashed bit per chain and cycle. No chain's pattern is a shifted copy
  // of another's, so a swapped or shortened chain cannot match by accident.
  function automatic logic pattern(int chain, int cycle);
    int unsigned mix;
    mix = (chain + 1) * 32'h9E37_79B9 ^ cycle * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7FEB_352D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846C_A68B;
    mix = mix ^ (mix >> 16);
    return mix[7];
  endfunction

  // ==========================================================================
  // Chain lengths from the netlist trace
  // ==========================================================================

  int length     [CHAINS];
  int inversions [CHAINS];
  int ring_chain;
  int longest;
  int cycles;
  int failures;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: the trace gives no chain count of %0d", CHAINS);
    end
    if (!$value$plusargs("ring_chain=%d", ring_chain)) begin
      $fatal(1, "SCAN FAIL: the trace names no ring chain");
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      key = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain])) begin
        $fatal(1, "SCAN FAIL: no traced length for chain %0d", chain);
      end
      key = $sformatf("chain_inversions_%0d=%%d", chain);
      if (!$value$plusargs(key, inversions[chain])) begin
        $fatal(1, "SCAN FAIL: no traced inversions for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + MARGIN;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Scan inputs change and scan outputs are sampled on the falling edge.
  // The value driven at falling edge t leaves a chain of L flops at falling
  // edge t + L. The functional inputs toggle throughout, because with
  // scan_en high no flop may capture them.
  logic observed [CHAINS][];

  initial begin
    scan_mode     = 1'b1;
    scan_en       = 1'b1;
    core_rst_n    = 1'b1;
    mbist_start   = 1'b0;
    ring_rst_n    = 1'b1;
    scan_in       = '0;
    chan_valid    = 1'b0;
    chan_slot     = 1'b0;
    chan_i        = '0;
    chan_q        = '0;
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = '0;
    failures      = 0;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain] = new[cycles];
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles (load, then flush)", CHAINS, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
      {chan_valid, chan_slot, chan_i, chan_q} = 26'($urandom);
      {ring_in_valid, ring_in_sof, ring_in_data} = 18'($urandom);
    end

    judge();
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops shifted and flushed", CHAINS, total_length());
    end else begin
      $error("SCAN FAIL: %0d chain(s) failed", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * HALF_CYCLE * WATCHDOG_CYCLES);
    $fatal(1, "SCAN FAIL: watchdog expired");
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================

  function automatic int total_length();
    int sum = 0;
    foreach (length[chain]) begin
      sum += length[chain];
    end
    return sum;
  endfunction

  // Smallest delay at which the second half of a chain's output equals the
  // pattern of a source chain, or -1. The second half always lies behind
  // the chain's first full load.
  function automatic int delay_from(int chain, int source, int invert);
    for (int delay = 1; delay <= cycles / 2; delay++) begin
      bit same = 1'b1;
      for (int cycle = cycles / 2; cycle < cycles && same; cycle++) begin
        same = observed[chain][cycle] === (pattern(source, cycle - delay) ^ invert[0]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic judge();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int traced;
      int invert;
      int measured;
      int wrong;
      int unknown;
      int transitions;
      string clock;

      traced = length[chain];
      invert = inversions[chain] % 2;
      clock  = chain == ring_chain ? "ring_clk" : "core_clk";

      // Every bit behind the first full load
      wrong       = 0;
      unknown     = 0;
      transitions = 0;
      for (int cycle = traced; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end else if (traced == 0 || observed[chain][cycle] !== (pattern(chain, cycle - traced) ^ invert[0])) begin
          wrong++;
        end
        if (cycle > traced && observed[chain][cycle] !== observed[chain][cycle - 1]) begin
          transitions++;
        end
      end
      measured = delay_from(chain, chain, invert);

      if (traced > 0 && measured == traced && wrong == 0 && unknown == 0 &&
          transitions * 100 >= MIN_TRANSITION_PERCENT * (cycles - traced - 1)) begin
        $display("  ok    chain %2d  %s  traced %4d  measured %4d  %4d bits compared, %4d transitions",
                 chain, clock, traced, measured, cycles - traced, transitions);
        continue;
      end

      failures++;
      $display("  FAIL  chain %2d  %s  traced %4d  measured %4d  %4d wrong, %4d unknown, %4d transitions",
               chain, clock, traced, measured, wrong, unknown, transitions);
      if (measured < 0) begin
        for (int source = 0; source < CHAINS; source++) begin
          int delay;
          if (source == chain) begin
            continue;
          end
          delay = delay_from(chain, source, invert);
          if (delay >= 0) begin
            $display("        scan_out[%0d] shifts the pattern of scan_in[%0d] after %0d flops", chain, source, delay);
          end
        end
      end
    end
  endtask

endmodule
