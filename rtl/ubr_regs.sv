// ============================================================================
// ubr_regs.sv : core-side decode of executed ring writes
// ============================================================================

module ubr_regs
  import ubr_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  // Queued write from the crossing
  input  logic                   cmd_valid,
  input  logic [11:0]            cmd_addr,
  input  logic [31:0]            cmd_data,
  input  logic                   cmd_xrst,
  // Memory test
  input  logic                   test_hold_writes,
  output logic                   test_request,
  // Decoded writes
  output logic                   ctrl_write,
  output logic                   tune_write,
  output logic [1:0]             frequency_write,
  output logic [1:0]             profile_write,
  output logic [1:0]             rate_error_clear,
  output logic [31:0]            tune_frequency,
  output logic [31:0]            write_data,
  // Table writes
  input  logic                   bank,
  output logic                   nco_write,
  output logic                   ramp_write,
  output logic [1:0]             coef_write_lo,
  output logic [1:0]             coef_write_hi,
  output logic [7:0]             table_addr,
  // Status
  input  logic                   enabled,
  input  logic                   drained,
  input  logic                   fade_active,
  input  logic                   fade_slot,
  input  logic [7:0]             last_step,
  input  logic [1:0]             rate_error,
  input  logic [MBIST_STATUS_BITS-1:0] test_status,
  input  logic [MBIST_RECORD_BITS-1:0] test_record,
  output logic [STATUS_BITS-1:0] core_status
);

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_ERR_CLEAR  = 12'h003;
  localparam logic [11:0] ADDR_TUNE_FREQ  = 12'h004;
  localparam logic [11:0] ADDR_TUNE_REQ   = 12'h005;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h00E;
  localparam logic [11:0] ADDR_FREQ0      = 12'h008;
  localparam logic [11:0] ADDR_PROFILE0   = 12'h009;
  localparam logic [11:0] ADDR_FREQ1      = 12'h00a;
  localparam logic [11:0] ADDR_PROFILE1   = 12'h00b;

  localparam logic [3:0] PAGE_NCO       = 4'h1;
  localparam logic [3:0] PAGE_RAMP      = 4'h2;
  localparam logic [3:0] PAGE_SHADOW_LO = 4'h4;
  localparam logic [3:0] PAGE_SHADOW_HI = 4'h5;
  localparam logic [3:0] PAGE_ACTIVE_LO = 4'h6;
  localparam logic [3:0] PAGE_ACTIVE_HI = 4'h7;

  // ==========================================================================
  // Decode
  // ==========================================================================

  // A write that reaches the core during its reset is not executed
  logic       execute;
  logic       mbist_write;
  logic       carry_out;
  logic       dropped_write;
  logic [3:0] page;

  assign execute    = cmd_valid && srst_n;
  assign page       = cmd_addr[11:8];
  assign write_data = cmd_data;
  assign table_addr = cmd_addr[7:0];

  // While a memory test runs, and in the cycle that takes it, an executed
  // write is dropped instead of carried out. A start written then is a
  // request of its own, which the test refuses.
  assign mbist_write   = execute && cmd_addr == ADDR_MBIST_CTRL;
  assign test_request  = mbist_write && cmd_data[0];
  assign carry_out     = execute && !test_hold_writes;
  assign dropped_write = execute && test_hold_writes && !test_request;

  assign ctrl_write          = carry_out && cmd_addr == ADDR_CTRL;
  assign tune_write          = carry_out && cmd_addr == ADDR_TUNE_REQ;
  assign frequency_write[0]  = carry_out && cmd_addr == ADDR_FREQ0;
  assign frequency_write[1]  = carry_out && cmd_addr == ADDR_FREQ1;
  assign profile_write[0]    = carry_out && cmd_addr == ADDR_PROFILE0;
  assign profile_write[1]    = carry_out && cmd_addr == ADDR_PROFILE1;
  assign rate_error_clear[0] = carry_out && cmd_addr == ADDR_ERR_CLEAR && cmd_data[8];
  assign rate_error_clear[1] = carry_out && cmd_addr == ADDR_ERR_CLEAR && cmd_data[9];

  // Shadow pages go to the bank that is not active
  assign nco_write        = carry_out && page == PAGE_NCO;
  assign ramp_write       = carry_out && page == PAGE_RAMP;
  assign coef_write_lo[0] = carry_out && ((page == PAGE_SHADOW_LO && bank) || (page == PAGE_ACTIVE_LO && !bank));
  assign coef_write_lo[1] = carry_out && ((page == PAGE_SHADOW_LO && !bank) || (page == PAGE_ACTIVE_LO && bank));
  assign coef_write_hi[0] = carry_out && ((page == PAGE_SHADOW_HI && bank) || (page == PAGE_ACTIVE_HI && !bank));
  assign coef_write_hi[1] = carry_out && ((page == PAGE_SHADOW_HI && !bank) || (page == PAGE_ACTIVE_HI && bank));

  // ==========================================================================
  // Tuning word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tune_frequency <= '0;
    end else if (carry_out && cmd_addr == ADDR_TUNE_FREQ) begin
      tune_frequency <= cmd_data;
    end
  end

  // ==========================================================================
  // Count of executed busy-making writes
  // ==========================================================================

  // Writes dropped by a memory test still count. A MBIST_CTRL write counts
  // one cycle late, in the cycle its outcome is registered, so that no
  // status copy shows the count without the outcome.
  logic [3:0] executed;
  logic       busy_write;
  logic       mbist_counted;

  assign busy_write = execute && (cmd_addr == ADDR_CTRL || cmd_addr == ADDR_TUNE_REQ);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mbist_counted <= 1'b0;
    end else begin
      mbist_counted <= mbist_write && !cmd_xrst;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || cmd_xrst) begin
      executed <= '0;
    end else begin
      executed <= executed + 4'(busy_write) + 4'(mbist_counted);
    end
  end

  // ==========================================================================
  // Sticky dropped-write error
  // ==========================================================================

  logic dropped;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dropped <= 1'b0;
    end else if (dropped_write) begin
      dropped <= 1'b1;
    end else if (carry_out && cmd_addr == ADDR_ERR_CLEAR && cmd_data[1]) begin
      dropped <= 1'b0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // One register stage, so that the count and the state it covers always
  // cross together.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      core_status <= '0;
    end else begin
      core_status[ST_ENABLED]                        <= enabled;
      core_status[ST_DRAINED]                        <= drained;
      core_status[ST_FADE]                           <= fade_active;
      core_status[ST_FADE_SLOT]                      <= fade_slot;
      core_status[ST_BANK]                           <= bank;
      core_status[ST_STEP +: 8]                      <= last_step;
      core_status[ST_RATE_ERR +: 2]                  <= rate_error;
      core_status[ST_EXEC_CNT +: 4]                  <= executed;
      core_status[ST_DROPPED]                        <= dropped;
      core_status[ST_MBIST +: MBIST_STATUS_BITS]     <= test_status;
      core_status[ST_MBIST_REC +: MBIST_RECORD_BITS] <= test_record;
    end
  end

endmodule
