// ============================================================================
// ubr_pkg.sv : engine sizing constants and status layout
// ============================================================================

package ubr_pkg;

  // Sizing
  localparam int TAP_PAIRS   = 3;
  localparam int PASS_CYCLES = 12 / TAP_PAIRS;
  localparam int ROUND       = 3 * PASS_CYCLES;
  localparam int LATENCY     = ROUND + 16;

  // Scan
  localparam int SCAN_CHAINS = 12;

  // Core status word, core domain, read by the ring node
  localparam int ST_ENABLED   = 0;
  localparam int ST_DRAINED   = 1;
  localparam int ST_FADE      = 2;
  localparam int ST_FADE_SLOT = 3;
  localparam int ST_BANK      = 4;
  localparam int ST_STEP      = 5;
  localparam int ST_RATE_ERR  = 13;
  localparam int ST_EXEC_CNT  = 15;
  localparam int ST_DROPPED   = 19;
  localparam int ST_MBIST     = 20;
  localparam int ST_MBIST_REC = 30;
  localparam int STATUS_BITS  = 46;

  // Memory test result fields, as MBIST_STATUS and MBIST_FAIL show them
  localparam int MBIST_RUNNING     = 0;
  localparam int MBIST_DONE        = 1;
  localparam int MBIST_FAIL        = 2;
  localparam int MBIST_REFUSED     = 3;
  localparam int MBIST_MEMORIES    = 4;
  localparam int MBIST_STATUS_BITS = 10;
  localparam int MBIST_RECORD_BITS = 16;

  // Memories under test, numbered as in the results
  localparam int TEST_MEMORIES = 6;

endpackage
