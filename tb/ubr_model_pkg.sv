// ============================================================================
// ubr_model_pkg.sv : bit-exact transaction-level model of the engine
// ============================================================================

package ubr_model_pkg;

  import ubr_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int unsigned ADDR_CTRL         = 'h000;
  localparam int unsigned ADDR_STATUS       = 'h001;
  localparam int unsigned ADDR_ERROR        = 'h002;
  localparam int unsigned ADDR_ERR_CLEAR    = 'h003;
  localparam int unsigned ADDR_TUNE_FREQ    = 'h004;
  localparam int unsigned ADDR_TUNE_REQ     = 'h005;
  localparam int unsigned ADDR_MBIST_CTRL   = 'h00E;
  localparam int unsigned ADDR_FREQ0        = 'h008;
  localparam int unsigned ADDR_PROFILE0     = 'h009;
  localparam int unsigned ADDR_FREQ1        = 'h00A;
  localparam int unsigned ADDR_PROFILE1     = 'h00B;
  localparam int unsigned ADDR_MBIST_STATUS = 'h00C;
  localparam int unsigned ADDR_MBIST_FAIL   = 'h00D;
  localparam int unsigned ADDR_NCO          = 'h100;
  localparam int unsigned ADDR_RAMP         = 'h200;
  localparam int unsigned ADDR_SHADOW_LO    = 'h400;
  localparam int unsigned ADDR_SHADOW_HI    = 'h500;
  localparam int unsigned ADDR_ACTIVE_LO    = 'h600;
  localparam int unsigned ADDR_ACTIVE_HI    = 'h700;

  typedef enum int {
    CLASS_NONE,
    CLASS_SETUP,
    CLASS_SHADOW,
    CLASS_CONTROL,
    CLASS_TUNING
  } reg_class_e;

  // Views of the core held by the ring node; VIEW_BUSY also stands for fade
  localparam int VIEW_RESET    = 0;
  localparam int VIEW_DISABLED = 1;
  localparam int VIEW_DRAINING = 2;
  localparam int VIEW_ENABLED  = 3;
  localparam int VIEW_BUSY     = 4;

  // View test refuses every write and accepts the same reads as view reset,
  // so the two share a bit
  localparam int VIEW_TEST     = VIEW_RESET;

  typedef enum int {
    OUTCOME_ACCEPT,
    OUTCOME_REFUSE,
    OUTCOME_EITHER
  } outcome_e;

  function automatic reg_class_e write_class(int unsigned addr);
    case (addr)
      ADDR_CTRL, ADDR_ERR_CLEAR, ADDR_TUNE_FREQ:             return CLASS_CONTROL;
      ADDR_TUNE_REQ:                                         return CLASS_TUNING;
      ADDR_FREQ0, ADDR_PROFILE0, ADDR_FREQ1, ADDR_PROFILE1:  return CLASS_SETUP;
      ADDR_MBIST_CTRL:                                       return CLASS_SETUP;
      default: ;
    endcase
    case (addr >> 8)
      'h1, 'h2, 'h6, 'h7: return CLASS_SETUP;
      'h4, 'h5:           return CLASS_SHADOW;
      default:            return CLASS_NONE;
    endcase
  endfunction

  function automatic bit class_accepted(reg_class_e cls, int view);
    case (cls)
      CLASS_SETUP:   return view == VIEW_DISABLED;
      CLASS_SHADOW:  return view inside {VIEW_DISABLED, VIEW_DRAINING, VIEW_ENABLED};
      CLASS_CONTROL: return view != VIEW_RESET;
      CLASS_TUNING:  return view == VIEW_ENABLED;
      default:       return 0;
    endcase
  endfunction

  // Outcome of a frame over every view in a set (bit n stands for view n)
  function automatic outcome_e frame_outcome(bit read, int unsigned addr, bit [4:0] views);
    bit any_accept;
    bit any_refuse;
    if (read)
      return addr inside {ADDR_STATUS, ADDR_ERROR, ADDR_MBIST_STATUS, ADDR_MBIST_FAIL} ? OUTCOME_ACCEPT : OUTCOME_REFUSE;
    any_accept = 0;
    any_refuse = 0;
    for (int view = 0; view < 5; view++) begin
      if (views[view]) begin
        if (class_accepted(write_class(addr), view))
          any_accept = 1;
        else
          any_refuse = 1;
      end
    end
    if (any_accept && any_refuse)
      return OUTCOME_EITHER;
    return any_accept ? OUTCOME_ACCEPT : OUTCOME_REFUSE;
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) << (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic longint signed16(int unsigned value);
    return longint'($signed(value[15:0]));
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================

  typedef struct {
    int unsigned addr;
    int unsigned data;
    longint      exec_first;
    longint      exec_last;
  } queued_write_t;

  typedef struct {
    bit valid;
    bit slot;
    int i;
    int q;
  } result_t;

  // How a queued write meets the sample stream
  localparam int REACH_NONE = 0;
  localparam int REACH_ALL  = 1;
  localparam int REACH_SLOT = 2;

  class ubr_model;

    // Tables as the host loaded them
    int unsigned nco_table  [256];
    int unsigned ramp_table [256];
    int unsigned coef       [2][2][256];
    bit          bank;

    // Configuration
    bit          enabled;
    int unsigned freq       [2];
    int unsigned profile    [2];
    int unsigned phase      [2];
    int unsigned tune_freq;

    // Fade
    bit          fade_requested;
    bit          fade_running;
    bit          fade_slot;
    int unsigned fade_profile;
    int unsigned fade_freq;
    int          fade_step;
    int          last_step;
    int          fades_done;

    // History, newest first
    int          history_i  [2][24];
    int          history_q  [2][24];

    // Level loop
    longint      gain       [2];
    longint      level      [2];
    int          count      [2];
    longint      reference  [2];
    longint      stored_ref [2];
    int          clamps_high[2];
    int          clamps_low [2];

    // Rate contract
    bit          seen       [2];
    longint      last_accept[2];
    bit          rate_error [2];

    // Writes accepted by the ring node and not yet in effect
    queued_write_t queue [$];

    function new();
      foreach (nco_table[a])
        nco_table[a] = 0;
      foreach (ramp_table[a])
        ramp_table[a] = 0;
      foreach (coef[b, h, a])
        coef[b][h][a] = 0;
      tune_freq   = 0;
      fades_done  = 0;
      clamps_high = '{0, 0};
      clamps_low  = '{0, 0};
      core_reset();
    endfunction

    function void core_reset();
      bank           = 0;
      enabled        = 0;
      fade_requested = 0;
      fade_running   = 0;
      fade_slot      = 0;
      fade_profile   = 0;
      fade_freq      = 0;
      fade_step      = 0;
      last_step      = 0;
      for (int s = 0; s < 2; s++) begin
        freq[s]        = 0;
        profile[s]     = 0;
        phase[s]       = 0;
        gain[s]        = 4096;
        level[s]       = 0;
        count[s]       = 0;
        reference[s]   = 16384;
        stored_ref[s]  = 16384;
        seen[s]        = 0;
        last_accept[s] = 0;
        rate_error[s]  = 0;
        for (int j = 0; j < 24; j++) begin
          history_i[s][j] = 0;
          history_q[s][j] = 0;
        end
      end
    endfunction

    function ubr_model copy();
      ubr_model twin;
      twin = new();
      twin.nco_table      = nco_table;
      twin.ramp_table     = ramp_table;
      twin.coef           = coef;
      twin.bank           = bank;
      twin.enabled        = enabled;
      twin.freq           = freq;
      twin.profile        = profile;
      twin.phase          = phase;
      twin.tune_freq      = tune_freq;
      twin.fade_requested = fade_requested;
      twin.fade_running   = fade_running;
      twin.fade_slot      = fade_slot;
      twin.fade_profile   = fade_profile;
      twin.fade_freq      = fade_freq;
      twin.fade_step      = fade_step;
      twin.last_step      = last_step;
      twin.fades_done     = fades_done;
      twin.history_i      = history_i;
      twin.history_q      = history_q;
      twin.gain           = gain;
      twin.level          = level;
      twin.count          = count;
      twin.reference      = reference;
      twin.stored_ref     = stored_ref;
      twin.clamps_high    = clamps_high;
      twin.clamps_low     = clamps_low;
      twin.seen           = seen;
      twin.last_accept    = last_accept;
      twin.rate_error     = rate_error;
      twin.queue          = queue;
      return twin;
    endfunction

    // ------------------------------------------------------------------------
    // Host writes
    // ------------------------------------------------------------------------

    // Ends a requested or running fade as at its normal end
    function void end_fade();
      profile[fade_slot] = fade_profile;
      freq[fade_slot]    = fade_freq;
      bank               = !bank;
      fade_requested     = 0;
      fade_running       = 0;
      fade_step          = 0;
      last_step          = 0;
      fades_done++;
    endfunction

    function void execute(int unsigned addr, int unsigned data);
      case (addr)
        ADDR_CTRL: begin
          if (data[0] && !enabled) begin
            enabled  = 1;
            count[0] = 0;
            count[1] = 0;
          end else if (!data[0] && enabled) begin
            enabled = 0;
            if (fade_requested)
              end_fade();
          end
        end
        ADDR_ERR_CLEAR: begin
          if (data[8])
            rate_error[0] = 0;
          if (data[9])
            rate_error[1] = 0;
        end
        ADDR_TUNE_FREQ: tune_freq = data;
        ADDR_TUNE_REQ: begin
          if (enabled && !fade_requested) begin
            fade_requested = 1;
            fade_running   = 0;
            fade_slot      = data[0];
            fade_profile   = (data >> 8) & 'h3F;
            fade_freq      = tune_freq;
            fade_step      = 0;
          end
        end
        ADDR_FREQ0:    freq[0] = data;
        ADDR_PROFILE0: profile[0] = data & 'h3F;
        ADDR_FREQ1:    freq[1] = data;
        ADDR_PROFILE1: profile[1] = data & 'h3F;
        default: begin
          case (addr >> 8)
            'h1: nco_table[addr & 'hFF] = data;
            'h2: ramp_table[addr & 'hFF] = data & 'hFFFF;
            'h4: coef[!bank][0][addr & 'hFF] = data;
            'h5: coef[!bank][1][addr & 'hFF] = data;
            'h6: coef[bank][0][addr & 'hFF] = data;
            'h7: coef[bank][1][addr & 'hFF] = data;
            default: ;
          endcase
        end
      endcase
    endfunction

    function void queue_write(int unsigned addr, int unsigned data, longint exec_first, longint exec_last);
      queued_write_t entry;
      entry.addr       = addr;
      entry.data       = data;
      entry.exec_first = exec_first;
      entry.exec_last  = exec_last;
      queue.push_back(entry);
    endfunction

    // Window of sample cycles from which the head write is in effect
    function void head_window(output longint first, output longint last, output int reach);
      queued_write_t head;
      head  = queue[0];
      first = head.exec_first;
      last  = head.exec_last;
      reach = REACH_NONE;
      if (head.addr == ADDR_CTRL && head.data[0] && !enabled) begin
        first = head.exec_first + 6;
        last  = head.exec_last + 6;
        reach = REACH_ALL;
      end else if (head.addr == ADDR_CTRL && !head.data[0] && enabled) begin
        first = head.exec_first + 1;
        last  = head.exec_last + 1;
        reach = REACH_ALL;
      end else if (head.addr == ADDR_TUNE_REQ && enabled && !fade_requested) begin
        first = head.exec_first + 2;
        last  = head.exec_last + 2;
        reach = REACH_SLOT;
      end
    endfunction

    function void apply_head();
      queued_write_t head;
      head = queue.pop_front();
      execute(head.addr, head.data);
    endfunction

    // Applies every queued write that is certainly in effect at sample cycle c
    function void settle(longint c);
      longint first;
      longint last;
      int     reach;
      while (queue.size() > 0) begin
        head_window(first, last, reach);
        if (reach == REACH_NONE ? first <= c : last <= c)
          apply_head();
        else
          break;
      end
    endfunction

    // Whether the head write may or may not be in effect for this sample
    function bit head_open(longint c, bit slot);
      longint first;
      longint last;
      int     reach;
      if (queue.size() == 0)
        return 0;
      head_window(first, last, reach);
      if (reach == REACH_NONE)
        return 0;
      if (reach == REACH_SLOT && slot != queue[0].data[0])
        return 0;
      return first <= c && c < last;
    endfunction

    function void flush();
      while (queue.size() > 0)
        apply_head();
    endfunction

    // Drops writes still queued at a reset in core cycle c; returns 0 when a
    // write's window holds c, because its fate is then unknown
    function bit drop_queued(longint c);
      queued_write_t kept [$];
      bit clean;
      clean = 1;
      foreach (queue[n]) begin
        if (queue[n].exec_first > c)
          continue;
        if (queue[n].exec_last >= c)
          clean = 0;
        kept.push_back(queue[n]);
      end
      queue = kept;
      return clean;
    endfunction

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    function void mix(bit s, int i, int q, output int x_i, output int x_q);
      bit [31:0] p;
      int unsigned word;
      longint      sine;
      longint      cosine;
      longint      c;
      longint      sp;
      longint      mi;
      longint      mq;
      p      = phase[s];
      word   = nco_table[p[29:22]];
      sine   = signed16(word >> 16);
      cosine = signed16(word);
      case (p[31:30])
        2'd0: begin c = cosine;  sp = sine;    end
        2'd1: begin c = -sine;   sp = cosine;  end
        2'd2: begin c = -cosine; sp = -sine;   end
        default: begin c = sine; sp = -cosine; end
      endcase
      mi  = longint'(i) * c - longint'(q) * sp;
      mq  = longint'(i) * sp + longint'(q) * c;
      x_i = int'(saturate((mi + 8192) >>> 14, 14));
      x_q = int'(saturate((mq + 8192) >>> 14, 14));
    endfunction

    function longint tap(bit b, int unsigned p, int j);
      int unsigned addr;
      int unsigned word;
      int          lane;
      lane = j % TAP_PAIRS;
      addr = ((p & 'h3F) << 2) | (j / TAP_PAIRS);
      word = coef[b][lane / 2][addr];
      return signed16((lane % 2) ? (word >> 16) : word);
    endfunction

    function longint filter(bit s, bit b, int unsigned p, bit rail_q);
      longint acc;
      acc = 0;
      for (int j = 0; j < 12; j++) begin
        if (rail_q)
          acc += tap(b, p, j) * longint'(history_q[s][j] + history_q[s][23 - j]);
        else
          acc += tap(b, p, j) * longint'(history_i[s][j] + history_i[s][23 - j]);
      end
      return saturate((acc + 16384) >>> 15, 20);
    endfunction

    function longint crossfade(longint f_old, longint f_new, int k);
      longint d;
      d = f_new - f_old;
      return saturate(f_old + ((d * longint'(ramp_table[k] & 'hFFFF) + 32768) >>> 16), 20);
    endfunction

    // Gain stage and level loop for one result; returns the stacker sample
    function void level_loop(bit s, longint y_i, longint y_q, bit fading, int k,
                             output int out_i, output int out_q);
      longint z_i;
      longint z_q;
      longint a_i;
      longint a_q;
      longint m;
      longint e;
      longint g;
      bit     clip;

      if (fading && k == 0) begin
        if (count[s] >= 32 && level[s] >= 1024) begin
          reference[s]  = level[s];
          stored_ref[s] = level[s];
        end else begin
          reference[s] = stored_ref[s];
        end
      end

      z_i   = (y_i * gain[s] + 2048) >>> 12;
      z_q   = (y_q * gain[s] + 2048) >>> 12;
      out_i = int'(saturate(z_i, 14));
      out_q = int'(saturate(z_q, 14));
      clip  = (z_i != out_i) || (z_q != out_q);
      a_i   = magnitude(z_i) > 65535 ? 65535 : magnitude(z_i);
      a_q   = magnitude(z_q) > 65535 ? 65535 : magnitude(z_q);
      m     = (a_i > a_q ? a_i : a_q) + ((3 * (a_i > a_q ? a_q : a_i)) >> 3);
      level[s] = level[s] - (level[s] >> 3) + m;
      count[s] = count[s] < 32 ? count[s] + 1 : 32;

      if (fading && count[s] >= 32 && level[s] >= 1024 && reference[s] >= 1024) begin
        e = level[s] - reference[s];
        g = gain[s];
        if (e > (reference[s] >> 2))
          g = g - (g >> 5);
        else if (e > (reference[s] >> 5))
          g = g - (g >> 8);
        else if (-e > (reference[s] >> 2)) begin
          if (!clip)
            g = g + (g >> 5);
        end else if (-e > (reference[s] >> 5)) begin
          if (!clip)
            g = g + (g >> 8);
        end
        // Updates that meet a limit
        if (g > 65535)
          clamps_high[s]++;
        if (g < 256)
          clamps_low[s]++;
        gain[s] = g < 256 ? 256 : (g > 65535 ? 65535 : g);
      end
    endfunction

    // One presented sample; queued writes must be settled by the caller
    function result_t sample(longint c, bit s, int i, int q);
      result_t res;
      int      x_i;
      int      x_q;
      longint  f_old_i;
      longint  f_old_q;
      longint  y_i;
      longint  y_q;
      bit      fading;
      int      k;

      res.valid = 0;
      res.slot  = 0;
      res.i     = 0;
      res.q     = 0;

      // Acceptance
      if (!enabled)
        return res;
      if (seen[s] && c - last_accept[s] < ROUND) begin
        rate_error[s] = 1;
        return res;
      end
      seen[s]        = 1;
      last_accept[s] = c;

      // Fade step
      fading = 0;
      k      = 0;
      if (fade_requested && fade_slot == s) begin
        if (!fade_running) begin
          fade_running = 1;
          fade_step    = 0;
          freq[s]      = fade_freq;
        end
        fading = 1;
        k      = fade_step;
      end

      // Mixer and history
      mix(s, i, q, x_i, x_q);
      phase[s] = phase[s] + freq[s];
      for (int j = 23; j > 0; j--) begin
        history_i[s][j] = history_i[s][j - 1];
        history_q[s][j] = history_q[s][j - 1];
      end
      history_i[s][0] = x_i;
      history_q[s][0] = x_q;

      // Filter and crossfade
      f_old_i = filter(s, bank, profile[s], 0);
      f_old_q = filter(s, bank, profile[s], 1);
      if (fading) begin
        y_i = crossfade(f_old_i, filter(s, !bank, fade_profile, 0), k);
        y_q = crossfade(f_old_q, filter(s, !bank, fade_profile, 1), k);
      end else begin
        y_i = f_old_i;
        y_q = f_old_q;
      end

      // Gain and level
      res.valid = 1;
      res.slot  = s;
      level_loop(s, y_i, y_q, fading, k, res.i, res.q);

      // Fade progress and swap
      if (fading) begin
        last_step = k;
        fade_step = k + 1;
        if (k == 255)
          end_fade();
      end
      return res;
    endfunction

    // ------------------------------------------------------------------------
    // Host-visible state
    // ------------------------------------------------------------------------

    // STATUS as it reads once the engine has been quiet for a while
    function int unsigned quiet_status();
      int unsigned value;
      value = 32'h1;
      value[1] = enabled;
      value[2] = !enabled;
      value[3] = fade_requested;
      value[4] = fade_requested ? fade_slot : 1'b0;
      value[5] = bank;
      value[15:8] = fade_requested ? last_step[7:0] : 8'd0;
      return value;
    endfunction

    function int unsigned rate_bits();
      return {22'd0, rate_error[1], rate_error[0], 8'd0};
    endfunction

  endclass

endpackage
