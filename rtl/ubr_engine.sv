// ============================================================================
// ubr_engine.sv : user-band reallocation engine top level
// ============================================================================

module ubr_engine
  import ubr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   chan_valid,
  input  logic                   chan_slot,
  input  logic [11:0]            chan_i,
  input  logic [11:0]            chan_q,
  output logic                   stk_valid,
  output logic                   stk_slot,
  output logic [13:0]            stk_i,
  output logic [13:0]            stk_q,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_sof,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_sof,
  output logic [15:0]            ring_out_data,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // Scan chains are stitched at layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // ==========================================================================
  // Reset and host
  // ==========================================================================

  logic                   core_srst_n;
  logic                   cmd_valid;
  logic [11:0]            cmd_addr;
  logic [31:0]            cmd_data;
  logic                   cmd_xrst;
  logic [STATUS_BITS-1:0] core_status;

  ubr_reset_sync #(.EXTRA_STAGES(2)) u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_srst_n)
  );

  ubr_host u_host (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .core_srst_n    (core_srst_n),
    .cmd_valid      (cmd_valid),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_xrst       (cmd_xrst),
    .core_status    (core_status)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic        nco_read;
  logic [7:0]  nco_read_addr;
  logic        nco_write;
  logic [31:0] nco_data;
  logic        ramp_read;
  logic [7:0]  ramp_read_addr;
  logic        ramp_write;
  logic [15:0] ramp_data;
  logic [1:0]  coef_read;
  logic [7:0]  coef_read_addr;
  logic [1:0]  coef_write_lo;
  logic [1:0]  coef_write_hi;
  logic [31:0] coef_data_lo [2];
  logic [31:0] coef_data_hi [2];
  logic [7:0]  table_addr;
  logic [31:0] table_data;

  logic        test_select;
  logic        test_hold;
  logic        test_read;
  logic        test_write;
  logic [7:0]  test_addr;
  logic [1:0]  test_data;
  logic [1:0]  test_mask;
  logic        test_check;
  logic [1:0]  test_expect;
  logic [TEST_MEMORIES-1:0] test_fail;
  logic [4:0]  test_fail_bit [TEST_MEMORIES];

  ubr_sram_256x32 u_nco_table (
    .clk        (core_clk),
    .srst_n     (core_srst_n),
    .scan_mode  (scan_mode),
    .read_en    (nco_read),
    .read_addr  (nco_read_addr),
    .write_en   (nco_write),
    .write_addr (table_addr),
    .write_data (table_data),
    .read_data  (nco_data),
    .test_select   (test_select),
    .test_hold     (test_hold),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .test_mask     (test_mask),
    .test_check    (test_check),
    .test_expect   (test_expect),
    .test_fail     (test_fail[0]),
    .test_fail_bit (test_fail_bit[0])
  );

  ubr_sram_256x32 u_coef_b0_lo (
    .clk        (core_clk),
    .srst_n     (core_srst_n),
    .scan_mode  (scan_mode),
    .read_en    (coef_read[0]),
    .read_addr  (coef_read_addr),
    .write_en   (coef_write_lo[0]),
    .write_addr (table_addr),
    .write_data (table_data),
    .read_data  (coef_data_lo[0]),
    .test_select   (test_select),
    .test_hold     (test_hold),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .test_mask     (test_mask),
    .test_check    (test_check),
    .test_expect   (test_expect),
    .test_fail     (test_fail[1]),
    .test_fail_bit (test_fail_bit[1])
  );

  ubr_sram_256x32 u_coef_b0_hi (
    .clk        (core_clk),
    .srst_n     (core_srst_n),
    .scan_mode  (scan_mode),
    .read_en    (coef_read[0]),
    .read_addr  (coef_read_addr),
    .write_en   (coef_write_hi[0]),
    .write_addr (table_addr),
    .write_data (table_data),
    .read_data  (coef_data_hi[0]),
    .test_select   (test_select),
    .test_hold     (test_hold),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .test_mask     (test_mask),
    .test_check    (test_check),
    .test_expect   (test_expect),
    .test_fail     (test_fail[2]),
    .test_fail_bit (test_fail_bit[2])
  );

  ubr_sram_256x32 u_coef_b1_lo (
    .clk        (core_clk),
    .srst_n     (core_srst_n),
    .scan_mode  (scan_mode),
    .read_en    (coef_read[1]),
    .read_addr  (coef_read_addr),
    .write_en   (coef_write_lo[1]),
    .write_addr (table_addr),
    .write_data (table_data),
    .read_data  (coef_data_lo[1]),
    .test_select   (test_select),
    .test_hold     (test_hold),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .test_mask     (test_mask),
    .test_check    (test_check),
    .test_expect   (test_expect),
    .test_fail     (test_fail[3]),
    .test_fail_bit (test_fail_bit[3])
  );

  ubr_sram_256x32 u_coef_b1_hi (
    .clk        (core_clk),
    .srst_n     (core_srst_n),
    .scan_mode  (scan_mode),
    .read_en    (coef_read[1]),
    .read_addr  (coef_read_addr),
    .write_en   (coef_write_hi[1]),
    .write_addr (table_addr),
    .write_data (table_data),
    .read_data  (coef_data_hi[1]),
    .test_select   (test_select),
    .test_hold     (test_hold),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .test_mask     (test_mask),
    .test_check    (test_check),
    .test_expect   (test_expect),
    .test_fail     (test_fail[4]),
    .test_fail_bit (test_fail_bit[4])
  );

  ubr_sram_256x16 u_ramp (
    .clk        (core_clk),
    .srst_n     (core_srst_n),
    .scan_mode  (scan_mode),
    .read_en    (ramp_read),
    .read_addr  (ramp_read_addr),
    .write_en   (ramp_write),
    .write_addr (table_addr),
    .write_data (table_data[15:0]),
    .read_data  (ramp_data),
    .test_select   (test_select),
    .test_hold     (test_hold),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .test_mask     (test_mask),
    .test_check    (test_check),
    .test_expect   (test_expect),
    .test_fail     (test_fail[5]),
    .test_fail_bit (test_fail_bit[5])
  );

  // ==========================================================================
  // Register decode and reconfiguration
  // ==========================================================================

  logic        ctrl_write;
  logic        tune_write;
  logic [1:0]  frequency_write;
  logic [1:0]  profile_write;
  logic [1:0]  rate_error_clear;
  logic [31:0] tune_frequency;
  logic [31:0] write_data;
  logic        enabled;
  logic        drained;
  logic        enable_start;
  logic        window;
  logic        retune;
  logic        sample_fade;
  logic [7:0]  sample_fade_step;
  logic        bank;
  logic [31:0] frequency [2];
  logic [5:0]  profile   [2];
  logic [31:0] fade_frequency;
  logic [5:0]  fade_profile;
  logic        fade_active;
  logic        fade_slot;
  logic [7:0]  last_step;
  logic [1:0]  rate_error;
  logic        test_request;
  logic        test_hold_writes;
  logic [MBIST_STATUS_BITS-1:0] test_status;
  logic [MBIST_RECORD_BITS-1:0] test_record;
  logic        swap;
  logic        accept;
  logic        accept_slot;
  logic        align_in_flight;
  logic        power_in_flight;

  ubr_regs u_regs (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .cmd_valid        (cmd_valid),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_xrst         (cmd_xrst),
    .test_hold_writes (test_hold_writes),
    .test_request     (test_request),
    .ctrl_write       (ctrl_write),
    .tune_write       (tune_write),
    .frequency_write  (frequency_write),
    .profile_write    (profile_write),
    .rate_error_clear (rate_error_clear),
    .tune_frequency   (tune_frequency),
    .write_data       (write_data),
    .bank             (bank),
    .nco_write        (nco_write),
    .ramp_write       (ramp_write),
    .coef_write_lo    (coef_write_lo),
    .coef_write_hi    (coef_write_hi),
    .table_addr       (table_addr),
    .enabled          (enabled),
    .drained          (drained),
    .fade_active      (fade_active),
    .fade_slot        (fade_slot),
    .last_step        (last_step),
    .rate_error       (rate_error),
    .test_status      (test_status),
    .test_record      (test_record),
    .core_status      (core_status)
  );

  assign table_data = write_data;

  ubr_reconfig u_reconfig (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .scan_en          (scan_en),
    .ctrl_write       (ctrl_write),
    .tune_write       (tune_write),
    .frequency_write  (frequency_write),
    .profile_write    (profile_write),
    .write_data       (write_data),
    .tune_frequency   (tune_frequency),
    .accept           (accept),
    .accept_slot      (accept_slot),
    .in_flight        (align_in_flight || power_in_flight),
    .swap             (swap),
    .enabled          (enabled),
    .drained          (drained),
    .enable_start     (enable_start),
    .window           (window),
    .retune           (retune),
    .sample_fade      (sample_fade),
    .sample_fade_step (sample_fade_step),
    .bank             (bank),
    .frequency        (frequency),
    .profile          (profile),
    .fade_frequency   (fade_frequency),
    .fade_profile     (fade_profile),
    .fade_active      (fade_active),
    .fade_slot        (fade_slot),
    .last_step        (last_step)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  ubr_mbist u_mbist (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .scan_mode        (scan_mode),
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

  // ==========================================================================
  // Input, NCO and mixer
  // ==========================================================================

  logic signed [11:0] accept_i;
  logic signed [11:0] accept_q;
  logic signed [16:0] cosine [2];
  logic signed [16:0] sine   [2];
  logic               sample_valid;
  logic               sample_slot;
  logic               mixed_valid;
  logic               mixed_slot;
  logic signed [13:0] mixed_i;
  logic signed [13:0] mixed_q;

  ubr_input u_input (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .chan_valid       (chan_valid),
    .chan_slot        (chan_slot),
    .chan_i           (chan_i),
    .chan_q           (chan_q),
    .window           (window),
    .rate_error_clear (rate_error_clear),
    .accept           (accept),
    .accept_slot      (accept_slot),
    .accept_i         (accept_i),
    .accept_q         (accept_q),
    .rate_error       (rate_error)
  );

  ubr_nco u_nco (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .accept           (accept),
    .accept_slot      (accept_slot),
    .retune           (retune),
    .frequency        (frequency),
    .retune_frequency (fade_frequency),
    .reread           (enable_start),
    .table_read       (nco_read),
    .table_addr       (nco_read_addr),
    .table_data       (nco_data),
    .cosine           (cosine),
    .sine             (sine)
  );

  ubr_mixer u_mixer (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .accept       (accept),
    .accept_slot  (accept_slot),
    .accept_i     (accept_i),
    .accept_q     (accept_q),
    .cosine       (cosine),
    .sine         (sine),
    .sample_valid (sample_valid),
    .sample_slot  (sample_slot),
    .mixed_valid  (mixed_valid),
    .mixed_slot   (mixed_slot),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q)
  );

  // ==========================================================================
  // Channel filter
  // ==========================================================================

  logic               issue_valid;
  logic               issue_slot;
  logic               issue_bank;
  logic [5:0]         issue_profile;
  logic [1:0]         issue_step;
  logic               issue_first;
  logic               issue_last;
  logic               issue_fade;
  logic               issue_new;
  logic [7:0]         issue_fade_step;
  logic               history_valid;
  logic               history_slot;
  logic [1:0]         history_step;
  logic signed [13:0] near_i [TAP_PAIRS];
  logic signed [13:0] far_i  [TAP_PAIRS];
  logic signed [13:0] near_q [TAP_PAIRS];
  logic signed [13:0] far_q  [TAP_PAIRS];
  logic               result_valid;
  logic               result_slot;
  logic               result_fade;
  logic               result_new;
  logic [7:0]         result_fade_step;
  logic signed [19:0] result_i;
  logic signed [19:0] result_q;
  logic               select_valid;
  logic               select_bank;
  logic [7:0]         select_addr;

  ubr_pass_sched u_pass_sched (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .sample_valid     (sample_valid),
    .sample_slot      (sample_slot),
    .sample_fade      (sample_fade),
    .sample_fade_step (sample_fade_step),
    .bank             (bank),
    .profile          (profile),
    .fade_profile     (fade_profile),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_bank       (issue_bank),
    .issue_profile    (issue_profile),
    .issue_step       (issue_step),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_fade       (issue_fade),
    .issue_new        (issue_new),
    .issue_fade_step  (issue_fade_step),
    .swap             (swap),
    .coef_read        (coef_read),
    .coef_read_addr   (coef_read_addr)
  );

  ubr_history u_history (
    .clk         (core_clk),
    .srst_n      (core_srst_n),
    .scan_en     (scan_en),
    .shift_valid (mixed_valid),
    .shift_slot  (mixed_slot),
    .shift_i     (mixed_i),
    .shift_q     (mixed_q),
    .read_valid  (history_valid),
    .read_slot   (history_slot),
    .read_step   (history_step),
    .near_i      (near_i),
    .far_i       (far_i),
    .near_q      (near_q),
    .far_q       (far_q)
  );

  ubr_mac u_mac (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_bank       (issue_bank),
    .issue_profile    (issue_profile),
    .issue_step       (issue_step),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_fade       (issue_fade),
    .issue_new        (issue_new),
    .issue_fade_step  (issue_fade_step),
    .coef_lo          (coef_data_lo),
    .coef_hi          (coef_data_hi),
    .history_valid    (history_valid),
    .history_slot     (history_slot),
    .history_step     (history_step),
    .near_i           (near_i),
    .far_i            (far_i),
    .near_q           (near_q),
    .far_q            (far_q),
    .ramp_read        (ramp_read),
    .ramp_read_addr   (ramp_read_addr),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_fade      (result_fade),
    .result_new       (result_new),
    .result_fade_step (result_fade_step),
    .result_i         (result_i),
    .result_q         (result_q),
    .select_valid     (select_valid),
    .select_bank      (select_bank),
    .select_addr      (select_addr)
  );

  // ==========================================================================
  // Crossfade, alignment and level loop
  // ==========================================================================

  logic               faded_valid;
  logic               faded_slot;
  logic               faded_fade;
  logic               faded_first;
  logic signed [19:0] faded_i;
  logic signed [19:0] faded_q;
  logic               release_valid;
  logic               release_slot;
  logic               aligned_valid;
  logic               aligned_slot;
  logic               aligned_fade;
  logic               aligned_first;
  logic signed [19:0] aligned_i;
  logic signed [19:0] aligned_q;

  ubr_xfade u_xfade (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_fade      (result_fade),
    .result_new       (result_new),
    .result_fade_step (result_fade_step),
    .result_i         (result_i),
    .result_q         (result_q),
    .ramp_data        (ramp_data),
    .faded_valid      (faded_valid),
    .faded_slot       (faded_slot),
    .faded_fade       (faded_fade),
    .faded_first      (faded_first),
    .faded_i          (faded_i),
    .faded_q          (faded_q)
  );

  ubr_align u_align (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .sample_valid  (sample_valid),
    .sample_slot   (sample_slot),
    .faded_valid   (faded_valid),
    .faded_slot    (faded_slot),
    .faded_fade    (faded_fade),
    .faded_first   (faded_first),
    .faded_i       (faded_i),
    .faded_q       (faded_q),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .aligned_valid (aligned_valid),
    .aligned_slot  (aligned_slot),
    .aligned_fade  (aligned_fade),
    .aligned_first (aligned_first),
    .aligned_i     (aligned_i),
    .aligned_q     (aligned_q),
    .in_flight     (align_in_flight)
  );

  ubr_power u_power (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .enable_start  (enable_start),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .aligned_valid (aligned_valid),
    .aligned_slot  (aligned_slot),
    .aligned_fade  (aligned_fade),
    .aligned_first (aligned_first),
    .aligned_i     (aligned_i),
    .aligned_q     (aligned_q),
    .stk_valid     (stk_valid),
    .stk_slot      (stk_slot),
    .stk_i         (stk_i),
    .stk_q         (stk_q),
    .in_flight     (power_in_flight)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every coefficient that reaches the multipliers was read from the bank
  // and address named in its pass tag. A read reaches the capture register
  // three cycles after its request.
  logic [1:0] coef_read_delayed [3];
  logic [7:0] coef_addr_delayed [3];

  always_ff @(posedge core_clk) begin
    coef_read_delayed[0] <= coef_read;
    coef_addr_delayed[0] <= coef_read_addr;
    for (int stage = 1; stage < 3; stage++) begin
      coef_read_delayed[stage] <= coef_read_delayed[stage-1];
      coef_addr_delayed[stage] <= coef_addr_delayed[stage-1];
    end
  end

  coefficient_from_tagged_bank : assert property (@(posedge core_clk) disable iff (!core_srst_n) select_valid |-> coef_read_delayed[2][select_bank] && coef_addr_delayed[2] == select_addr);

  assign scan_out = '0;

endmodule
