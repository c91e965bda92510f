// ============================================================================
// ubr_mbist.sv : memory self-test controller
// ============================================================================

module ubr_mbist
  import ubr_pkg::*;
(
  input  logic                         clk,
  input  logic                         srst_n,
  input  logic                         scan_mode,

  // Requests
  input  logic                         mbist_start,
  input  logic                         test_request,

  // Engine state
  input  logic                         enabled,
  input  logic                         drained,
  input  logic                         fade_active,
  output logic                         test_hold_writes,

  // Results
  output logic [MBIST_STATUS_BITS-1:0] test_status,
  output logic [MBIST_RECORD_BITS-1:0] test_record,
  output logic                         mbist_done,
  output logic                         mbist_fail
);

  // Placeholder until the sequencer lands: no test runs and no request is
  // refused.
  assign test_hold_writes = 1'b0;
  assign test_status      = '0;
  assign test_record      = '0;
  assign mbist_done       = 1'b0;
  assign mbist_fail       = 1'b0;

endmodule
