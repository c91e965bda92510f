// ============================================================================
// ubr_crossing_reset_tb.sv : crossing reset release in test mode capture
// ============================================================================

`timescale 1ns / 1ps

module ubr_crossing_reset_tb;

  import ubr_sram_fault_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS      = ubr_pkg::SCAN_CHAINS;
  localparam int  LATENCY     = ubr_pkg::LATENCY;
  localparam int  ROUND       = ubr_pkg::ROUND;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_FIRST  = 20.0;

  // Reset edges must lie this far from every clock edge, and each edge that
  // the release rule counts from this far from the other clock's edges.
  // Closer than that the rule has no defined order, so the trial moves on.
  localparam real MARGIN = 0.5;

  // Sweep
  localparam int PHASES    = 6;
  localparam int SCENARIOS = 4;
  localparam int KINDS     = 4;
  localparam int LENGTHS   = 2;
  localparam int OFFSETS   = 4;
  localparam int FIRST_OFFSET = -2;

  // The 7.52 ns period is the reference for the F + 3 rule. The others are
  // slower than a third of the ring clock; 14 and 27 ns are not
  // commensurate with it, and at 14 ns some phases still resume at F + 3.
  real core_periods [$] = '{7.52, 14.0, 20.0, 27.0, 40.0, 100.0};

  // Register addresses
  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h001;
  localparam logic [11:0] ADDR_ERROR     = 12'h002;
  localparam logic [11:0] ADDR_ERR_CLEAR = 12'h003;
  localparam logic [11:0] ADDR_TUNE_REQ  = 12'h005;
  localparam logic [11:0] ADDR_NCO       = 12'h100;

  // Slot 1, profile 5. Slot 1 carries no samples, so the fade stays
  // requested until the disable that ends the trial.
  localparam logic [31:0] TUNE_SLOT1 = 32'h0000_0501;

  // STATUS and ERROR bits
  localparam int STATUS_READY     = 0;
  localparam int STATUS_ENABLED   = 1;
  localparam int STATUS_DRAINED   = 2;
  localparam int STATUS_FADE      = 3;
  localparam int STATUS_FADE_SLOT = 4;
  localparam int STATUS_BUSY      = 6;
  localparam int STATUS_TEST      = 7;
  localparam int ERROR_REFUSED    = 0;
  localparam int ERROR_RATE0      = 8;

  localparam int FRAME_WAIT   = 8;
  localparam int STATUS_POLLS = 30;

  typedef enum int {
    KIND_CORE,
    KIND_RING,
    KIND_BOTH_RING_LAST,
    KIND_BOTH_CORE_LAST
  } kind_e;

  // Engine state at the reset and the probe sent around the resume edge
  typedef enum int {
    SCENARIO_IDLE_ENABLE,
    SCENARIO_STREAM_DISABLE,
    SCENARIO_STREAM_TUNE,
    SCENARIO_IDLE_READ
  } scenario_e;

  typedef enum int {
    VERDICT_REFUSED,
    VERDICT_ACCEPTED,
    VERDICT_EITHER
  } verdict_e;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic               core_clk       = 1'b0;
  logic               ring_clk       = 1'b0;
  logic               core_rst_n     = 1'b0;
  logic               ring_rst_n     = 1'b0;
  logic               chan_valid     = 1'b1;
  logic               chan_slot      = 1'b0;
  logic [11:0]        chan_i         = 12'sd1000;
  logic [11:0]        chan_q         = -12'sd500;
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
  logic               scan_mode      = 1'b1;
  logic [CHAINS-1:0]  scan_in        = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               mbist_start    = 1'b0;
  logic               mbist_done;
  logic               mbist_fail;

  ubr_engine dut (.*);

  // Test mode for the whole run, so every memory access is an error
  initial
    scan_hold = 1'b1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  longint ring_edge = -1;

  always @(posedge ring_clk) begin
    ring_edge++;
    if ($realtime - ring_time(ring_edge) > 0.01 || ring_time(ring_edge) - $realtime > 0.01)
      $fatal(1, "bench: ring edge %0d at %0.3f ns", ring_edge, $realtime);
  end

  // The core clock runs on a schedule: edge core_base_index rises at
  // core_base, and every core_period after it. A trial asks for a new
  // period and phase, which the generator takes at its next falling edge.
  real    core_period     = 7.52;
  real    core_base       = 3.13;
  real    core_next       = 3.13;
  longint core_base_index = 0;
  longint core_edge       = -1;

  bit   schedule_due = 1'b0;
  real  schedule_period;
  real  schedule_phase;
  event schedule_done;

  initial begin
    forever begin
      #(core_next - $realtime);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      if (schedule_due) begin
        core_period     = schedule_period;
        core_next       = RING_FIRST + schedule_phase
                        + RING_PERIOD * $ceil(($realtime + core_period / 2.0 - RING_FIRST - schedule_phase)
                                              / RING_PERIOD);
        core_base       = core_next;
        core_base_index = core_edge + 1;
        schedule_due    = 1'b0;
        -> schedule_done;
      end else begin
        core_next = core_next + core_period;
      end
    end
  end

  // ==========================================================================
  // Edge arithmetic
  // ==========================================================================

  function automatic real modulo(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  function automatic real ring_time(longint index);
    return RING_FIRST + RING_PERIOD * real'(index);
  endfunction

  // Index of the n-th rising ring edge after t
  function automatic longint ring_after(real t, int n);
    return longint'($floor((t - RING_FIRST) / RING_PERIOD)) + n;
  endfunction

  function automatic real core_time(longint index);
    return core_base + core_period * real'(index - core_base_index);
  endfunction

  // Index of the n-th rising core edge after t, on the current schedule
  function automatic longint core_after(real t, int n);
    return core_base_index + longint'($floor((t - core_base) / core_period)) + n;
  endfunction

  function automatic bit clear_of_ring(real t);
    real since;
    since = modulo(t - RING_FIRST, RING_PERIOD);
    return since >= MARGIN && since <= RING_PERIOD - MARGIN;
  endfunction

  function automatic bit clear_of_core(real t);
    real since;
    since = modulo(t - core_base, core_period);
    return since >= MARGIN && since <= core_period - MARGIN;
  endfunction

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

  // The core edges must fall where the schedule says, or every prediction
  // below is void.
  always @(posedge core_clk) begin
    core_edge++;
    if ($realtime - core_time(core_edge) > 0.01 || core_time(core_edge) - $realtime > 0.01)
      mismatch(-1, $sformatf("bench: core edge %0d at %0.3f ns, scheduled at %0.3f ns", core_edge, $realtime,
                             core_time(core_edge)));
  end

  // The design's assertions are reset by its core reset, which in test mode
  // acts at the first core edges, so they are off until then.
  initial begin
    $assertoff;
    repeat (4) @(posedge core_clk);
    #0.1;
    $asserton;
  end

  // ==========================================================================
  // Samples and results
  // ==========================================================================

  // Slot 0 offers a sample in every core cycle, so the first one accepted
  // after an enable marks the cycle in which the enable ran. Results are
  // kept by the core edge that opens their cycle.
  longint results [$];
  bit     outputs_armed = 1'b0;

  always @(negedge core_clk) begin
    if (stk_valid === 1'b1)
      results.push_back(core_edge);
    else if (outputs_armed && stk_valid !== 1'b0)
      mismatch(-1, $sformatf("stk_valid %b at core edge %0d", stk_valid, core_edge));
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  `include "ubr_ring_frames.svh"

  // A returned frame carries hop 0xFF, exactly one of the two flags, the
  // rest of its address word and, for a write, its data unchanged.
  function automatic void check_reply(int trial, frame_t sent, frame_t reply);
    if (reply[0] !== {sent[0][15:8], 8'hFF} || reply[1][13:0] !== sent[1][13:0]
        || !(accepted(reply) || refused(reply)) || (!sent[0][15] && reply[3:2] !== sent[3:2]))
      mismatch(trial, $sformatf("ring: returned header 0x%04h, address word 0x%04h", reply[0], reply[1]));
  endfunction

  task automatic wait_replies(int first, int count);
    for (int cycle = 0; cycle < FRAME_WAIT && returned.size() < first + count; cycle++)
      @(negedge ring_clk);
  endtask

  // Frames go out back to back from the next falling ring edge
  task automatic exchange(int trial, frame_t frames [$], output frame_t replies [$]);
    int first;
    first = returned.size();
    @(negedge ring_clk);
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
    wait_replies(first, frames.size());
    replies.delete();
    if (returned.size() != first + frames.size()) begin
      mismatch(trial, $sformatf("ring: %0d of %0d frames returned", returned.size() - first, frames.size()));
      return;
    end
    foreach (frames[f]) begin
      replies.push_back(returned[first + f]);
      check_reply(trial, frames[f], returned[first + f]);
    end
  endtask

  // One frame whose address word is registered at ring edge address_edge.
  // The caller must be before the falling edge that precedes the header's
  // edge.
  task automatic send_at(int trial, longint address_edge, frame_t frame);
    if (ring_edge > address_edge - 2 || (ring_edge == address_edge - 2 && ring_clk !== 1'b1)) begin
      mismatch(trial, $sformatf("bench: address edge %0d cannot be reached from ring edge %0d", address_edge,
                                ring_edge));
      return;
    end
    do
      @(negedge ring_clk);
    while (ring_edge < address_edge - 2);
    for (int n = 0; n < 4; n++) begin
      ring_in_valid = 1'b1;
      ring_in_sof   = n == 0;
      ring_in_data  = frame[n];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = '0;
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

  task automatic write_register(int trial, logic [11:0] address, logic [31:0] data);
    frame_t frames [$];
    frame_t replies [$];
    frames.push_back(write_frame(address, data));
    exchange(trial, frames, replies);
    if (replies.size() == 1 && !accepted(replies[0]))
      mismatch(trial, $sformatf("write of 0x%03h refused", address));
  endtask

  // Reads STATUS until the view is no longer busy and the core's state
  // matches; returns the last value
  task automatic poll_status(int trial, bit enabled, output logic [15:0] status, output int polls);
    polls = 0;
    do begin
      read_register(trial, ADDR_STATUS, status);
      polls++;
    end while (!(status[STATUS_READY] === 1'b1 && status[STATUS_BUSY] === 1'b0
                 && status[STATUS_ENABLED] === enabled && (enabled || status[STATUS_DRAINED] === 1'b1))
               && polls < STATUS_POLLS);
  endtask

  // ==========================================================================
  // Reset plan
  // ==========================================================================

  // Times are in ns, and -1 marks a reset that the trial leaves high. Edge
  // fields are ring edge indices, apart from the two core edge indices.
  typedef struct {
    kind_e  kind;
    bit     long_pulse;
    real    core_fall;
    real    core_rise;
    real    ring_fall;
    real    ring_rise;
    real    set_time;
    real    rise_time;
    longint core_ack_edge;
    longint release_edge;
    longint handshake_edge;
    longint flag_edge;
    longint core_end_edge;
    longint resume_edge;
  } plan_t;

  // Flag release F and the resume edge as the test mode rules give them.
  // Returns 0 when an edge that the rules count from lies too close to the
  // other clock, or when the pulse does not fall on the side of the
  // handshake that the trial asks for.
  function automatic bit complete_plan(inout plan_t plan);
    real events [$];
    longint late_edge;

    events = '{plan.core_fall, plan.core_rise, plan.ring_fall, plan.ring_rise};
    plan.set_time  = 1.0e12;
    plan.rise_time = -1.0;
    foreach (events[n]) begin
      if (events[n] < 0.0)
        continue;
      if (!clear_of_ring(events[n]) || !clear_of_core(events[n]))
        return 0;
    end
    foreach (events[n]) begin
      if (events[n] < 0.0)
        continue;
      if ((n == 0 || n == 2) && events[n] < plan.set_time)
        plan.set_time = events[n];
      if ((n == 1 || n == 3) && events[n] > plan.rise_time)
        plan.rise_time = events[n];
    end

    // F is the later of the first ring edge after the later rise and the
    // fourth ring edge after the third core edge after the set
    plan.core_ack_edge = core_after(plan.set_time, 3);
    if (!clear_of_ring(core_time(plan.core_ack_edge)))
      return 0;
    plan.release_edge   = ring_after(plan.rise_time, 1);
    plan.handshake_edge = ring_after(core_time(plan.core_ack_edge), 4);
    if (plan.long_pulse ? plan.handshake_edge >= plan.release_edge : plan.handshake_edge <= plan.release_edge)
      return 0;
    plan.flag_edge = plan.long_pulse ? plan.release_edge : plan.handshake_edge;
    if (!clear_of_core(ring_time(plan.flag_edge)))
      return 0;

    // Resume at F + 3 with three core edges in every ring cycle, else at the
    // later of F + 3 and the third ring edge after the third core edge
    // after F, where the core side also ends its crossing reset
    plan.core_end_edge = core_after(ring_time(plan.flag_edge), 3);
    if (!clear_of_ring(core_time(plan.core_end_edge)))
      return 0;
    plan.resume_edge = plan.flag_edge + 3;
    if (3.0 * core_period > RING_PERIOD) begin
      late_edge = ring_after(core_time(plan.core_end_edge), 3);
      if (late_edge > plan.resume_edge)
        plan.resume_edge = late_edge;
    end
    return 1;
  endfunction

  // Reset edges of the plan's kind of pulse. A short pulse lasts 3 ns for
  // the core reset, 6 ns for the ring reset and 7 ns for both, where the
  // second reset falls 1.5 ns after the first and the earlier release comes
  // 2.5 ns before the later one. A long pulse takes the later release from
  // rise, and the earlier release comes 6.5 ns before it.
  function automatic void place_pulse(inout plan_t plan, input real fall, input real rise);
    real first_rise;
    if (!plan.long_pulse)
      rise = fall + (plan.kind == KIND_CORE ? 3.0 : plan.kind == KIND_RING ? 6.0 : 7.0);
    first_rise     = plan.long_pulse ? rise - 6.5 : fall + 4.5;
    plan.core_fall = -1.0;
    plan.core_rise = -1.0;
    plan.ring_fall = -1.0;
    plan.ring_rise = -1.0;
    case (plan.kind)
      KIND_CORE: begin
        plan.core_fall = fall;
        plan.core_rise = rise;
      end
      KIND_RING: begin
        plan.ring_fall = fall;
        plan.ring_rise = rise;
      end
      KIND_BOTH_RING_LAST: begin
        plan.core_fall = fall;
        plan.ring_fall = fall + 1.5;
        plan.core_rise = first_rise;
        plan.ring_rise = rise;
      end
      default: begin
        plan.ring_fall = fall;
        plan.core_fall = fall + 1.5;
        plan.ring_rise = first_rise;
        plan.core_rise = rise;
      end
    endcase
  endfunction

  // The first pulse that starts at or after ring edge first_edge and meets
  // the margins. A short pulse lies inside one high phase of the ring
  // clock. A long one rises at least three core cycles and five ring
  // cycles after it falls, so the handshake has completed. Both release the
  // later reset in a high phase of the ring clock, so the header of a frame
  // can follow at the next falling edge. With prefer_late a first search
  // takes only timings whose resume edge comes after F + 3, which at 14 ns
  // needs a core edge late in the ring cycle.
  function automatic bit make_plan(kind_e kind, bit long_pulse, bit prefer_late, longint first_edge,
                                   output plan_t plan);
    real    fall;
    real    rise;
    longint rise_edge;

    plan.kind       = kind;
    plan.long_pulse = long_pulse;
    for (int search = prefer_late ? 0 : 1; search < 2; search++) begin
      for (longint edge_index = first_edge; edge_index < first_edge + 40; edge_index++) begin
        for (int step = 0; step <= 44; step++) begin
          fall = ring_time(edge_index) + 1.0 + 0.25 * real'(step);
          if (!long_pulse) begin
            place_pulse(plan, fall, 0.0);
            if (complete_plan(plan) && (search == 1 || plan.resume_edge > plan.flag_edge + 3))
              return 1;
            continue;
          end
          rise_edge = ring_after(fall + 3.0 * core_period + 5.0 * RING_PERIOD, 0);
          for (longint later = rise_edge; later < rise_edge + 4; later++) begin
            for (int rise_step = 0; rise_step <= 42; rise_step++) begin
              rise = ring_time(later) + 7.5 + 0.25 * real'(rise_step);
              place_pulse(plan, fall, rise);
              if (complete_plan(plan) && (search == 1 || plan.resume_edge > plan.flag_edge + 3))
                return 1;
            end
          end
        end
      end
    end
    return 0;
  endfunction

  // Drives the plan's reset edges in time order
  task automatic apply_resets(plan_t plan);
    real times [4];
    bit  done [4];
    int  next;

    times = '{plan.core_fall, plan.core_rise, plan.ring_fall, plan.ring_rise};
    done  = '{default: 1'b0};
    forever begin
      next = -1;
      for (int n = 0; n < 4; n++)
        if (!done[n] && times[n] >= 0.0 && (next < 0 || times[n] < times[next]))
          next = n;
      if (next < 0)
        break;
      #(times[next] - $realtime);
      case (next)
        0: core_rst_n = 1'b0;
        1: core_rst_n = 1'b1;
        2: ring_rst_n = 1'b0;
        3: ring_rst_n = 1'b1;
      endcase
      done[next] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  // Counts of the rule that set F and of the rule that set the resume edge
  int by_release   = 0;
  int by_handshake = 0;
  int resume_fast  = 0;
  int resume_late  = 0;

  // Trials with a queued write whose core reset covered a core edge or
  // whose core ran on, and tuning probes from the resume edge on a running
  // core by their outcome
  int core_reset_trials   = 0;
  int core_running_trials = 0;
  int tune_accepted       = 0;
  int tune_refused        = 0;

  // Least distance of a measured enable from each end of its window, in ns
  real least_after_open   = 1.0e9;
  real least_before_close = 1.0e9;

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("- %0d", -value) : $sformatf("+ %0d", value);
  endfunction

  function automatic string kind_name(kind_e kind);
    case (kind)
      KIND_CORE:           return "core";
      KIND_RING:           return "ring";
      KIND_BOTH_RING_LAST: return "both, ring last";
      default:             return "both, core last";
    endcase
  endfunction

  function automatic string scenario_name(scenario_e scenario);
    case (scenario)
      SCENARIO_IDLE_ENABLE:    return "idle, enable";
      SCENARIO_STREAM_DISABLE: return "stream, disable";
      SCENARIO_STREAM_TUNE:    return "stream, tune";
      default:                 return "idle, read";
    endcase
  endfunction

  function automatic string probe_name(scenario_e scenario);
    case (scenario)
      SCENARIO_IDLE_ENABLE:    return "CTRL enable";
      SCENARIO_STREAM_DISABLE: return "CTRL disable";
      SCENARIO_STREAM_TUNE:    return "TUNE_REQ";
      default:                 return "STATUS read";
    endcase
  endfunction

  task automatic schedule_core(real period, real phase);
    schedule_period = period;
    schedule_phase  = phase;
    schedule_due    = 1'b1;
    @(schedule_done);
  endtask

  // Idle, ready and disabled, the view free and ERROR.refused clear
  task automatic check_idle(int trial, output bit idle);
    frame_t frames [$];
    frame_t replies [$];
    logic [15:0] status;
    logic [15:0] error_word;

    frames.push_back(read_frame(ADDR_STATUS));
    frames.push_back(read_frame(ADDR_ERROR));
    exchange(trial, frames, replies);
    idle = 1'b0;
    if (replies.size() != 2)
      return;
    status     = replies[0][3];
    error_word = replies[1][3];
    idle = status[STATUS_READY] === 1'b1 && status[STATUS_BUSY] === 1'b0 && status[STATUS_ENABLED] === 1'b0
        && status[STATUS_DRAINED] === 1'b1 && status[STATUS_FADE] === 1'b0 && status[STATUS_TEST] === 1'b0
        && error_word[ERROR_REFUSED] === 1'b0;
    if (!idle)
      mismatch(trial, $sformatf("before the reset STATUS 0x%04h ERROR 0x%04h, expected idle", status, error_word));
  endtask

  // Both resets long and released, then the view free again
  task automatic recover(int trial);
    logic [15:0] status;
    int          polls;
    @(posedge ring_clk);
    #5.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    poll_status(trial, 1'b0, status, polls);
    write_register(trial, ADDR_ERR_CLEAR, 32'h0000_0303);
  endtask

  // Reset plan, counted by the rules that set F and the resume edge
  function automatic bit plan_trial(int trial, kind_e kind, bit long_pulse, bit prefer_late, longint first_edge,
                                    output plan_t plan);
    if (!make_plan(kind, long_pulse, prefer_late, first_edge, plan)) begin
      mismatch(trial, "bench: no reset timing meets the margins");
      return 0;
    end
    if (plan.long_pulse)
      by_release++;
    else
      by_handshake++;
    if (plan.resume_edge == plan.flag_edge + 3)
      resume_fast++;
    else
      resume_late++;
    return 1;
  endfunction

  // First core edge inside the core reset pulse, or -1 where the pulse
  // covers none and so resets no core register
  function automatic longint core_reset_edge(plan_t plan);
    longint edge_index;
    if (plan.core_fall < 0.0)
      return -1;
    edge_index = core_after(plan.core_fall, 1);
    return core_time(edge_index) < plan.core_rise ? edge_index : -1;
  endfunction

  // Execution window of a write whose address word is registered at
  // address_edge: one to three ring cycles and six core cycles after the
  // edge of its last word
  function automatic real window_first(longint address_edge);
    return ring_time(address_edge + 2) + RING_PERIOD;
  endfunction

  function automatic real window_last(longint address_edge);
    return ring_time(address_edge + 2) + 3.0 * RING_PERIOD + 6.0 * core_period;
  endfunction

  task automatic wait_core_edge(longint last_edge);
    while (core_edge <= last_edge)
      @(negedge core_clk);
  endtask

  function automatic string outcome_name(frame_t reply);
    return accepted(reply) ? "accepted" : refused(reply) ? "refused" : "no flag";
  endfunction

  function automatic void check_verdict(int trial, string probe_name, int offset, longint address_edge,
                                        frame_t reply, verdict_e verdict);
    if (verdict == VERDICT_ACCEPTED && !accepted(reply))
      mismatch(trial, $sformatf("%s at resume %s (ring edge %0d) %s, expected accepted", probe_name,
                                signed_text(offset), address_edge, outcome_name(reply)));
    if (verdict == VERDICT_REFUSED && !refused(reply))
      mismatch(trial, $sformatf("%s at resume %s (ring edge %0d) %s, expected refused", probe_name,
                                signed_text(offset), address_edge, outcome_name(reply)));
  endfunction

  // Sends the probe with its address word at address_edge and waits for
  // count replies from index first on, the probe's own being the last
  task automatic probe_at(int trial, longint address_edge, frame_t probe, int first, int count,
                          output bit complete);
    send_at(trial, address_edge, probe);
    wait_replies(first, count);
    complete = returned.size() == first + count;
    if (!complete)
      mismatch(trial, $sformatf("ring: %0d of %0d frames returned with the probe", returned.size() - first, count));
    else
      check_reply(trial, probe, returned[first + count - 1]);
  endtask

  // Disabled, drained and ERROR clear for the next trial
  task automatic back_to_idle(int trial, logic [15:0] status);
    int polls;
    if (status[STATUS_ENABLED] !== 1'b0) begin
      write_register(trial, ADDR_CTRL, 32'h0000_0000);
      poll_status(trial, 1'b0, status, polls);
    end
    write_register(trial, ADDR_ERR_CLEAR, 32'h0000_0303);
  endtask

  task automatic begin_trial(int trial);
    bit idle;
    trial_error = 0;
    check_idle(trial, idle);
    if (!idle)
      recover(trial);
  endtask

  // STATUS once the view is free and the core in its expected state, and
  // ERROR after it
  task automatic settle(int trial, bit expect_enabled, bit expect_fade, output logic [15:0] status,
                        output logic [15:0] error_word);
    int polls;
    poll_status(trial, expect_enabled, status, polls);
    read_register(trial, ADDR_ERROR, error_word);
    if (status[STATUS_READY] !== 1'b1 || status[STATUS_BUSY] !== 1'b0 || status[STATUS_ENABLED] !== expect_enabled
        || status[STATUS_FADE] !== expect_fade || (expect_fade && status[STATUS_FADE_SLOT] !== 1'b1))
      mismatch(trial, $sformatf("STATUS 0x%04h after %0d reads, expected ready, free, %s and %s", status, polls,
                                expect_enabled ? "enabled" : "disabled", expect_fade ? "a fade of slot 1" : "no fade"));
  endtask

  function automatic void report_trial(int trial, scenario_e scenario, kind_e kind, plan_t plan, int offset,
                                       string outcome, string core_side);
    $display("trial %4d  core %6.2f ns  phase %6.3f  %s  %s  %s  F %6d by %s  resume F + %0d  probe at resume %s  %s%s%s",
             trial, core_period, schedule_phase, padded(scenario_name(scenario), 15), padded(kind_name(kind), 15),
             padded(plan.long_pulse ? "long" : "short", 5), plan.flag_edge,
             padded(plan.long_pulse ? "release" : "handshake", 9), plan.resume_edge - plan.flag_edge,
             signed_text(offset), padded(outcome, 8), core_side, trial_error != 0 ? "  failed" : "");
  endfunction

  // --------------------------------------------------------------------------
  // Idle engine, CTRL enable probe
  // --------------------------------------------------------------------------

  task automatic run_trial(int trial, real period, real phase, int lead, bit prefer_late, kind_e kind,
                           bit long_pulse, int offset);
    bit          complete;
    bit          expect_accept;
    plan_t       plan;
    longint      address_edge;
    int          first;
    frame_t      probe;
    frame_t      reply;
    real         window_open;
    real         window_close;
    longint      latest_cycle;
    longint      execute_cycle;
    real         execute_time;
    logic [15:0] status;
    logic [15:0] error_word;
    string       outcome;
    string       core_side;

    begin_trial(trial);
    outcome   = "none";
    core_side = "";

    // Clock and reset plan
    schedule_core(period, phase);
    if (!plan_trial(trial, kind, long_pulse, prefer_late, ring_after(core_base, 1) + 1 + lead, plan))
      return;
    address_edge  = plan.resume_edge + offset;
    expect_accept = offset >= 0;

    // Reset and probe. The probe is a CTRL write enabling the engine, a
    // control write that every view but reset and test accepts.
    apply_resets(plan);
    results.delete();
    first = returned.size();
    probe = write_frame(ADDR_CTRL, 32'h0000_0001);
    probe_at(trial, address_edge, probe, first, 1, complete);
    if (complete) begin
      reply   = returned[first];
      outcome = outcome_name(reply);
      check_verdict(trial, probe_name(SCENARIO_IDLE_ENABLE), offset, address_edge, reply,
                    expect_accept ? VERDICT_ACCEPTED : VERDICT_REFUSED);
    end

    // Core side. The enable runs in a core cycle e inside its window, and
    // the first sample accepted is the one of cycle e + 6.
    window_open  = window_first(address_edge);
    window_close = window_last(address_edge);
    latest_cycle = core_after(window_close, 0) + 6 + LATENCY;
    wait_core_edge(latest_cycle);
    if (expect_accept) begin
      if (results.size() == 0) begin
        mismatch(trial, "no result after the accepted enable");
      end else begin
        execute_cycle = results[0] - 6 - LATENCY;
        execute_time  = core_time(execute_cycle);
        core_side     = $sformatf("  enable at core edge F %s, %0.2f ns into its window",
                                  signed_text(execute_cycle - plan.core_end_edge + 3), execute_time - window_open);
        if (execute_time < window_open - 0.01 || execute_time > window_close + 0.01)
          mismatch(trial, $sformatf("enable ran in the cycle from %0.2f ns, outside %0.2f to %0.2f ns", execute_time,
                                    window_open, window_close));
        if (execute_time - window_open < least_after_open)
          least_after_open = execute_time - window_open;
        if (window_close - execute_time < least_before_close)
          least_before_close = window_close - execute_time;
        if (execute_cycle < plan.core_end_edge)
          mismatch(trial, $sformatf("enable ran at core edge %0d, before the crossing reset ends at %0d",
                                    execute_cycle, plan.core_end_edge));
      end
    end else if (results.size() != 0) begin
      mismatch(trial, $sformatf("%0d results after the refused enable, the first at core edge %0d", results.size(),
                                results[0]));
    end

    // Registers
    settle(trial, expect_accept, 1'b0, status, error_word);
    if (error_word[ERROR_REFUSED] !== !expect_accept)
      mismatch(trial, $sformatf("ERROR 0x%04h, refused bit expected %0d", error_word, !expect_accept));

    report_trial(trial, SCENARIO_IDLE_ENABLE, kind, plan, offset, outcome, core_side);
    back_to_idle(trial, status);
  endtask

  // --------------------------------------------------------------------------
  // Streaming or idle engine with a write queued at the reset
  // --------------------------------------------------------------------------

  // Enables the engine and waits for two results of slot 0, which then
  // come every ROUND cycles; returns the core edge of the first
  task automatic start_stream(int trial, output longint first_result, output bit started);
    longint deadline;
    results.delete();
    write_register(trial, ADDR_CTRL, 32'h0000_0001);
    deadline = core_after($realtime + 3.0 * RING_PERIOD, 12 + LATENCY + ROUND);
    while (results.size() < 2 && core_edge <= deadline)
      @(negedge core_clk);
    started      = results.size() >= 2 && results[1] == results[0] + ROUND;
    first_result = results.size() > 0 ? results[0] : -1;
    if (!started)
      mismatch(trial, $sformatf("the stream did not start: %0d results by core edge %0d", results.size(), deadline));
  endtask

  // The results between core edges from_edge and to_edge must be the stream's,
  // every ROUND cycles from first_result, up to a stop: every one before
  // stop_low present and none from stop_high on. Returns the last one.
  function automatic longint check_stream(int trial, longint first_result, longint from_edge, longint to_edge,
                                          longint stop_low, longint stop_high);
    longint expected;
    longint last_seen;
    expected  = first_result + ROUND * ((from_edge - first_result + ROUND - 1) / ROUND);
    last_seen = -1;
    foreach (results[n]) begin
      if (results[n] < from_edge || results[n] > to_edge)
        continue;
      if (results[n] != expected) begin
        mismatch(trial, $sformatf("result at core edge %0d, the stream's next is due at %0d", results[n], expected));
        return results[n];
      end
      last_seen = expected;
      expected += ROUND;
    end
    if (expected < stop_low && expected <= to_edge)
      mismatch(trial, $sformatf("no result at core edge %0d, the stream must run to core edge %0d", expected,
                                stop_low));
    if (last_seen >= stop_high)
      mismatch(trial, $sformatf("result at core edge %0d, the stream must stop before core edge %0d", last_seen,
                                stop_high));
    return last_seen;
  endfunction

  // Every status copy shows the idle engine disabled and out of a fade,
  // however old it is, and from the resume edge on STATUS shows the
  // crossing released. Before that edge the value may be taken as the data
  // words pass, which the specification leaves open, so ready is free there.
  function automatic void check_idle_read(int trial, int offset, logic [15:0] status);
    if (status[STATUS_ENABLED] !== 1'b0 || status[STATUS_FADE] !== 1'b0)
      mismatch(trial, $sformatf("STATUS 0x%04h read at resume %s shows the idle engine enabled or fading", status,
                                signed_text(offset)));
    if (offset >= 0 && status[STATUS_READY] !== 1'b1)
      mismatch(trial, $sformatf("STATUS 0x%04h read at resume %s, expected ready", status, signed_text(offset)));
  endfunction

  // Once the view is free it follows the status copy: the class that the
  // engine's state admits is accepted, and a tuning request in a fade is
  // refused. An accepted request shows as a fade of slot 1.
  task automatic follow_up(int trial, logic [15:0] status);
    frame_t      frames [$];
    frame_t      replies [$];
    bit          tune;
    bit          expect_accept;
    int          polls;

    tune          = status[STATUS_ENABLED] === 1'b1;
    expect_accept = !tune || status[STATUS_FADE] === 1'b0;
    frames.push_back(tune ? write_frame(ADDR_TUNE_REQ, TUNE_SLOT1) : write_frame(ADDR_NCO, 32'h1234_5678));
    exchange(trial, frames, replies);
    if (replies.size() != 1)
      return;
    if (accepted(replies[0]) != expect_accept)
      mismatch(trial, $sformatf("%s with STATUS 0x%04h %s, expected %s", tune ? "TUNE_REQ" : "NCO write", status,
                                outcome_name(replies[0]), expect_accept ? "accepted" : "refused"));
    if (tune && accepted(replies[0])) begin
      poll_status(trial, 1'b1, status, polls);
      if (status[STATUS_FADE] !== 1'b1 || status[STATUS_FADE_SLOT] !== 1'b1)
        mismatch(trial, $sformatf("STATUS 0x%04h after %0d reads, expected a fade of slot 1", status, polls));
    end
  endtask

  task automatic run_queued_trial(int trial, scenario_e scenario, real period, real phase, int lead,
                                  bit prefer_late, kind_e kind, bit long_pulse, int offset);
    bit          streaming;
    bit          started;
    bit          complete;
    bit          core_reset;
    bit          probe_accepted;
    bit          expect_enabled;
    bit          expect_fade;
    bit          expect_rate;
    verdict_e    verdict;
    plan_t       plan;
    longint      first_result;
    longint      queued_edge;
    longint      address_edge;
    longint      reset_edge;
    longint      watch_from;
    longint      watch_until;
    longint      stop_low;
    longint      stop_high;
    longint      last_result;
    int          first;
    int          count;
    frame_t      queued;
    frame_t      probe;
    frame_t      reply;
    logic [15:0] status;
    logic [15:0] error_word;
    string       outcome;
    string       core_side;

    begin_trial(trial);
    outcome        = "none";
    probe_accepted = 1'b0;
    streaming      = scenario != SCENARIO_IDLE_READ;

    // Clock, stream and reset plan
    schedule_core(period, phase);
    status = '0;
    if (streaming) begin
      start_stream(trial, first_result, started);
      status[STATUS_ENABLED] = 1'b1;
      if (!started) begin
        back_to_idle(trial, status);
        return;
      end
    end
    if (!plan_trial(trial, kind, long_pulse, prefer_late, ring_edge + 6 + lead, plan)) begin
      back_to_idle(trial, status);
      return;
    end
    reset_edge = core_reset_edge(plan);
    core_reset = reset_edge >= 0;
    if (core_reset)
      core_reset_trials++;
    else
      core_running_trials++;

    // Reset with a write queued. The write's last word is registered at
    // the last ring edge before the first reset falls, a ring cycle before
    // it may run, so it must be dropped. A disable would stop the stream
    // and an enable would start the idle engine.
    queued_edge = ring_after(plan.set_time, 0);
    queued      = write_frame(ADDR_CTRL, streaming ? 32'h0000_0000 : 32'h0000_0001);
    watch_from  = core_edge + 1;
    first       = returned.size();
    fork
      send_at(trial, queued_edge - 2, queued);
      apply_resets(plan);
    join

    // Probe. A ring reset cuts the queued write's reply on its way out,
    // and after a core reset alone it returns accepted.
    address_edge = plan.resume_edge + offset;
    case (scenario)
      SCENARIO_STREAM_DISABLE: probe = write_frame(ADDR_CTRL, 32'h0000_0000);
      SCENARIO_STREAM_TUNE:    probe = write_frame(ADDR_TUNE_REQ, TUNE_SLOT1);
      default:                 probe = read_frame(ADDR_STATUS);
    endcase
    count = kind == KIND_CORE ? 2 : 1;
    probe_at(trial, address_edge, probe, first, count, complete);

    // Reads are accepted in every state. A CTRL write is a control write,
    // which the busy view accepts too. A tuning request needs the view
    // enabled, but from the resume edge the view is busy until the first
    // status copy with equal counts, whose edge is not given, so on a
    // running core either outcome is allowed. After a core reset the
    // engine is disabled and refuses it.
    if (scenario == SCENARIO_IDLE_READ)
      verdict = VERDICT_ACCEPTED;
    else if (offset < 0)
      verdict = VERDICT_REFUSED;
    else if (scenario == SCENARIO_STREAM_DISABLE)
      verdict = VERDICT_ACCEPTED;
    else
      verdict = core_reset ? VERDICT_REFUSED : VERDICT_EITHER;
    if (complete) begin
      if (count == 2 && !accepted(returned[first]))
        mismatch(trial, $sformatf("the write queued at the reset %s", outcome_name(returned[first])));
      reply          = returned[first + count - 1];
      outcome        = outcome_name(reply);
      probe_accepted = accepted(reply);
      check_verdict(trial, probe_name(scenario), offset, address_edge, reply, verdict);
      if (scenario == SCENARIO_IDLE_READ && probe_accepted)
        check_idle_read(trial, offset, reply[3]);
      if (scenario == SCENARIO_STREAM_TUNE && offset >= 0 && !core_reset) begin
        if (probe_accepted)
          tune_accepted++;
        else
          tune_refused++;
      end
    end

    // Results. A core reset suppresses the result due in the cycle that
    // its first edge opens and every later one, since the engine is then
    // disabled. Otherwise the stream runs on through the crossing reset,
    // up to an accepted disable: samples before its window are accepted
    // and samples after it ignored, and inside it the cycle is free.
    watch_until = core_after(window_last(address_edge), 0) + 6 + LATENCY + ROUND;
    wait_core_edge(watch_until);
    if (!streaming) begin
      foreach (results[n])
        if (results[n] >= watch_from && results[n] <= watch_until) begin
          mismatch(trial, $sformatf("result at core edge %0d from the idle engine", results[n]));
          break;
        end
      core_side = core_reset ? $sformatf("  core reset from core edge F %s", signed_text(reset_edge
                                         - plan.core_end_edge + 3)) : "  core running";
    end else begin
      if (core_reset) begin
        stop_low  = reset_edge;
        stop_high = reset_edge;
      end else if (scenario == SCENARIO_STREAM_DISABLE && probe_accepted) begin
        stop_low  = core_after(window_first(address_edge) - 0.01, 1) + LATENCY;
        stop_high = core_after(window_last(address_edge) + 0.01, 0) + LATENCY + 1;
      end else begin
        stop_low  = watch_until + 1;
        stop_high = watch_until + 1;
      end
      last_result = check_stream(trial, first_result, watch_from, watch_until, stop_low, stop_high);
      core_side   = $sformatf("  %s, last result at core edge F %s", core_reset ? "core reset" : "core running",
                              signed_text(last_result - plan.core_end_edge + 3));
    end

    // Registers. Rate errors of the stream stay set unless the core was
    // reset.
    expect_enabled = streaming && !core_reset && !(scenario == SCENARIO_STREAM_DISABLE && probe_accepted);
    expect_fade    = scenario == SCENARIO_STREAM_TUNE && probe_accepted;
    expect_rate    = streaming && !core_reset;
    settle(trial, expect_enabled, expect_fade, status, error_word);
    if (complete && error_word[ERROR_REFUSED] !== !probe_accepted)
      mismatch(trial, $sformatf("ERROR 0x%04h, refused bit expected %0d", error_word, !probe_accepted));
    if (error_word[ERROR_RATE0] !== expect_rate)
      mismatch(trial, $sformatf("ERROR 0x%04h, rate error of slot 0 expected %0d", error_word, expect_rate));
    if (trial_error == 0)
      follow_up(trial, status);

    report_trial(trial, scenario, kind, plan, offset, outcome, core_side);
    read_register(trial, ADDR_STATUS, status);
    back_to_idle(trial, status);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    string  list;
    int     trial;
    int     failed;
    real    timeout_ns;
    real    period;
    real    phase;

    // +core_periods_ns=A,B,... replaces the list of core periods
    if ($value$plusargs("core_periods_ns=%s", list)) begin
      int first;
      core_periods.delete();
      first = 0;
      for (int n = 0; n <= list.len(); n++) begin
        if (n == list.len() || list.getc(n) == ",") begin
          string part;
          part = list.substr(first, n - 1);
          core_periods.push_back(part.atoreal());
          first = n + 1;
        end
      end
    end

    // Watchdog
    timeout_ns = 20000.0;
    foreach (core_periods[p])
      timeout_ns += real'(PHASES * SCENARIOS * KINDS * LENGTHS * OFFSETS) * (400.0 * RING_PERIOD
                                                                           + 300.0 * core_periods[p]);
    fork
      begin
        #(timeout_ns);
        $display("CROSSING RESET FAIL: time-out at %0.1f ns, ring edge %0d", $realtime, ring_edge);
        $fatal(1, "time-out");
      end
    join_none

    // Bring-up in test mode capture: both resets from power-up, the ring
    // released first
    repeat (8) @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    outputs_armed = 1'b1;
    begin
      logic [15:0] status;
      int          polls;
      poll_status(-1, 1'b0, status, polls);
      write_register(-1, ADDR_ERR_CLEAR, 32'h0000_0303);
    end

    trial  = 0;
    failed = 0;
    foreach (core_periods[p]) begin
      period = core_periods[p];
      for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
        // Each phase index also starts its pulses one ring edge later than
        // the one before, so F moves against the core edges at commensurate
        // periods too
        phase = $floor((real'(phase_index) + 0.3) * period / real'(PHASES) * 1000.0 + 0.5) / 1000.0;
        for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
          for (int kind = 0; kind < KINDS; kind++) begin
            for (int length = 0; length < LENGTHS; length++) begin
              for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
                if (scenario == SCENARIO_IDLE_ENABLE)
                  run_trial(trial, period, phase, phase_index, phase_index % 2 == 0, kind_e'(kind), length == 1,
                            offset);
                else
                  run_queued_trial(trial, scenario_e'(scenario), period, phase, phase_index, phase_index % 2 == 0,
                                   kind_e'(kind), length == 1, offset);
                if (trial_error != 0)
                  failed++;
                trial++;
              end
            end
          end
        end
      end
    end

    // The sweep must reach both sides of both rules, and core resets that
    // cover a core edge as well as ones that leave the core running
    if (by_release == 0 || by_handshake == 0 || resume_fast == 0 || resume_late == 0)
      mismatch(-1, $sformatf("bench: F by release %0d, by handshake %0d, resume at F + 3 %0d, later %0d",
                             by_release, by_handshake, resume_fast, resume_late));
    if (core_reset_trials == 0 || core_running_trials == 0)
      mismatch(-1, $sformatf("bench: core reset in %0d trials, core running in %0d", core_reset_trials,
                             core_running_trials));

    $display("enable windows: the earliest enable %0.2f ns after a window opens, the latest %0.2f ns before one closes",
             least_after_open, least_before_close);
    if (errors != 0) begin
      $display("CROSSING RESET FAIL: %0d of %0d trials, first %s", failed, trial, first_miss);
      $fatal(1, "mismatches");
    end
    $display("queued writes: core reset in %0d trials and running on in %0d; tuning requests from the resume edge on a running core: %0d accepted, %0d refused while busy",
             core_reset_trials, core_running_trials, tune_accepted, tune_refused);
    $display("CROSSING RESET PASS: %0d trials, F by release %0d and by handshake %0d, resume at F + 3 in %0d and later in %0d",
             trial, by_release, by_handshake, resume_fast, resume_late);
    $finish;
  end

endmodule
