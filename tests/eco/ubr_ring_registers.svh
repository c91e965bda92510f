// ============================================================================
// ubr_ring_registers.svh : ring register addresses and status bits
// ============================================================================

// Addresses
localparam logic [11:0] ADDR_CTRL         = 12'h000;
localparam logic [11:0] ADDR_STATUS       = 12'h001;
localparam logic [11:0] ADDR_ERROR        = 12'h002;
localparam logic [11:0] ADDR_ERR_CLEAR    = 12'h003;
localparam logic [11:0] ADDR_TUNE_REQ     = 12'h005;
localparam logic [11:0] ADDR_MBIST_STATUS = 12'h00C;
localparam logic [11:0] ADDR_MBIST_FAIL   = 12'h00D;
localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h00E;
localparam logic [11:0] ADDR_NCO          = 12'h100;

// STATUS bits
localparam int STATUS_READY     = 0;
localparam int STATUS_ENABLED   = 1;
localparam int STATUS_DRAINED   = 2;
localparam int STATUS_FADE      = 3;
localparam int STATUS_FADE_SLOT = 4;
localparam int STATUS_BUSY      = 6;
localparam int STATUS_TEST      = 7;

// ERROR bits
localparam int ERROR_REFUSED = 0;
localparam int ERROR_DROPPED = 1;
localparam int ERROR_RATE0   = 8;

// MBIST_STATUS bits
localparam int TEST_RUNNING = 0;
localparam int TEST_DONE    = 1;
localparam int TEST_FAIL    = 2;
localparam int TEST_REFUSED = 3;
localparam int TEST_FLAGS   = 4;
