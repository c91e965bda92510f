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

  // Broadcast to the memory wrappers
  output logic                         test_select,
  output logic                         test_hold,
  output logic                         test_read,
  output logic                         test_write,
  output logic [7:0]                   test_addr,
  output logic [1:0]                   test_data,
  output logic [1:0]                   test_mask,
  output logic                         test_check,
  output logic [1:0]                   test_expect,

  // Compare results of the wrappers
  input  logic [TEST_MEMORIES-1:0]     test_fail,
  input  logic [4:0]                   test_fail_bit [TEST_MEMORIES],

  // Results
  output logic [MBIST_STATUS_BITS-1:0] test_status,
  output logic [MBIST_RECORD_BITS-1:0] test_record,
  output logic                         mbist_done,
  output logic                         mbist_fail
);

  // Data and mask codes give the odd and even bits of a word
  localparam logic [1:0] WORD_ZERO = 2'b00;
  localparam logic [1:0] WORD_ONES = 2'b11;
  localparam logic [1:0] WORD_EVEN = 2'b01;
  localparam logic [1:0] WORD_ODD  = 2'b10;

  // Backgrounds
  localparam logic [1:0] BACKGROUND_SOLID   = 2'd0;
  localparam logic [1:0] BACKGROUND_CHECKER = 2'd1;
  localparam logic [1:0] BACKGROUND_MASK    = 2'd2;

  // Cycles after the last access: selection held, released, functional
  // enables held, and the end with the last compare result
  localparam logic [7:0] TRAIL_SELECT = 8'd0;
  localparam logic [7:0] TRAIL_HOLD   = 8'd2;
  localparam logic [7:0] TRAIL_END    = 8'd4;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_LEAD,
    SEQ_ACCESS,
    SEQ_TRAIL
  } sequence_state_t;

  sequence_state_t state;

  logic running;
  logic done;
  logic fail;
  logic refused;
  logic [TEST_MEMORIES-1:0] failed;

  assign running = state != SEQ_IDLE;

  // ==========================================================================
  // Start
  // ==========================================================================

  // The pin register has nothing in front of it but buffers. A level that
  // is held high through a core reset makes no request after it.
  logic start_sample;
  logic start_previous;
  logic write_request;
  logic request;
  logic idle;
  logic take;
  logic clear;

  always_ff @(posedge clk) begin
    start_sample <= mbist_start;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      start_previous <= 1'b1;
      write_request  <= 1'b0;
    end else begin
      start_previous <= start_sample;
      write_request  <= test_request;
    end
  end

  // Both kinds of request are decided in the cycle after edge S, from the
  // engine state that edge S has set.
  assign request = (start_sample && !start_previous) || write_request;
  assign idle    = !enabled && drained && !fade_active && !scan_mode;
  assign take    = request && !running && idle;
  assign clear   = request && !running;

  // A write executed in the cycle that takes a test is already dropped
  assign test_hold_writes = running || take;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [1:0] background;
  logic [2:0] element;
  logic [7:0] count;
  logic       second;
  logic       pair;
  logic       down;
  logic       last_op;
  logic       last_element;

  // March elements 1 to 4 and every mask element but the first make two
  // accesses at each address. Elements 3 and 4 of the march count down.
  assign pair         = background == BACKGROUND_MASK ? element != 3'd0 : element != 3'd0 && element != 3'd5;
  assign down         = background != BACKGROUND_MASK && (element == 3'd3 || element == 3'd4);
  assign last_op      = !pair || second;
  assign last_element = element == 3'd5;

  always_ff @(posedge clk) begin
    if (!srst_n || scan_mode) begin
      state      <= SEQ_IDLE;
      background <= BACKGROUND_SOLID;
      element    <= '0;
      count      <= '0;
      second     <= 1'b0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (take) begin
            state <= SEQ_LEAD;
          end
        end
        SEQ_LEAD: begin
          state <= SEQ_ACCESS;
        end
        SEQ_ACCESS: begin
          second <= !last_op;
          if (last_op) begin
            count <= count + 8'd1;
            if (count == 8'd255) begin
              element <= last_element ? 3'd0 : element + 3'd1;
              if (last_element) begin
                if (background == BACKGROUND_MASK) begin
                  background <= BACKGROUND_SOLID;
                  state      <= SEQ_TRAIL;
                end else begin
                  background <= background + 2'd1;
                end
              end
            end
          end
        end
        default: begin
          if (count == TRAIL_END) begin
            count <= '0;
            state <= SEQ_IDLE;
          end else begin
            count <= count + 8'd1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [7:0] address;
  logic       access_read;
  logic [1:0] access_value;
  logic [1:0] access_mask;
  logic [1:0] march_value;
  logic       march_invert;
  logic [1:0] mask_expect;

  assign address = count ^ {8{down}};

  // The checkerboard background holds 0x55555555 at even addresses and
  // 0xAAAAAAAA at odd ones.
  assign march_value  = background == BACKGROUND_CHECKER ? (address[0] ? WORD_ODD : WORD_EVEN) : WORD_ZERO;
  assign march_invert = ((element == 3'd1 || element == 3'd3) && second)
                     || ((element == 3'd2 || element == 3'd4) && !second);

  always_comb begin
    case (element)
      3'd1, 3'd2: mask_expect = WORD_EVEN;
      3'd3:       mask_expect = WORD_ONES;
      default:    mask_expect = WORD_ODD;
    endcase
  end

  // March elements read first and write second. Mask elements write first
  // and read second, and write ones in odd elements and zeros in even ones.
  always_comb begin
    if (background == BACKGROUND_MASK) begin
      access_read = second;
      if (second) begin
        access_value = mask_expect;
        access_mask  = WORD_ONES;
      end else begin
        access_value = {2{element[0]}};
        case (element)
          3'd0:       access_mask = WORD_ONES;
          3'd1, 3'd4: access_mask = WORD_EVEN;
          default:    access_mask = WORD_ODD;
        endcase
      end
    end else begin
      access_read  = element == 3'd5 || (pair && !second);
      access_value = march_invert ? ~march_value : march_value;
      access_mask  = WORD_ONES;
    end
  end

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  // The test port is selected two cycles before the first access and
  // released two cycles after the last, because the memories allow no
  // access in the cycle on either side of a change of the selection. The
  // functional enables stay held for two cycles after the release.
  logic select_next;
  logic hold_next;
  logic access;

  assign access      = state == SEQ_ACCESS;
  assign select_next = take || state == SEQ_LEAD || access || (state == SEQ_TRAIL && count == TRAIL_SELECT);
  assign hold_next   = take || state == SEQ_LEAD || access || (state == SEQ_TRAIL && count <= TRAIL_HOLD);

  always_ff @(posedge clk) begin
    if (!srst_n || scan_mode) begin
      test_select <= 1'b0;
      test_hold   <= 1'b0;
      test_read   <= 1'b0;
      test_write  <= 1'b0;
    end else begin
      test_select <= select_next;
      test_hold   <= hold_next;
      test_read   <= access && access_read;
      test_write  <= access && !access_read;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= address;
    test_data <= access_value;
    test_mask <= access_mask;
  end

  // ==========================================================================
  // Compare and address pipelines
  // ==========================================================================

  // A read reaches the wrappers' compare registers four cycles after its
  // broadcast. The expected word goes out two cycles late, to be registered
  // in each wrapper beside the read data, and the address is kept four
  // cycles for the failure record.
  logic [1:0] check_delayed;
  logic [1:0] expect_delayed [2];
  logic [7:0] addr_delayed   [4];

  always_ff @(posedge clk) begin
    if (!srst_n || scan_mode) begin
      check_delayed <= '0;
    end else begin
      check_delayed <= {check_delayed[0], test_read};
    end
  end

  always_ff @(posedge clk) begin
    expect_delayed[0] <= test_data;
    expect_delayed[1] <= expect_delayed[0];
    addr_delayed[0]   <= test_addr;
    for (int stage = 1; stage < 4; stage++) begin
      addr_delayed[stage] <= addr_delayed[stage-1];
    end
  end

  assign test_check  = check_delayed[1];
  assign test_expect = expect_delayed[1];

  // ==========================================================================
  // Results
  // ==========================================================================

  logic                         any_fail;
  logic [2:0]                   first_memory;
  logic [4:0]                   first_bit;
  logic                         finish;
  logic [MBIST_RECORD_BITS-1:0] record;

  assign any_fail = |test_fail;
  assign finish   = state == SEQ_TRAIL && count == TRAIL_END;

  // Lowest memory number among those failing at one read
  always_comb begin
    first_memory = '0;
    first_bit    = test_fail_bit[0];
    for (int memory = TEST_MEMORIES - 1; memory >= 0; memory--) begin
      if (test_fail[memory]) begin
        first_memory = 3'(memory);
        first_bit    = test_fail_bit[memory];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done    <= 1'b0;
      fail    <= 1'b0;
      refused <= 1'b0;
      failed  <= '0;
      record  <= '0;
    end else begin
      if (request) begin
        refused <= !take;
      end

      if (scan_mode || clear) begin
        done <= 1'b0;
      end else if (finish) begin
        done <= 1'b1;
      end

      if (clear) begin
        fail <= 1'b0;
      end else if (finish) begin
        fail <= |failed || any_fail;
      end

      if (clear) begin
        failed <= '0;
        record <= '0;
      end else if (running) begin
        failed <= failed | test_fail;
        if (any_fail && !(|failed)) begin
          record <= {first_memory, addr_delayed[3], first_bit};
        end
      end
    end
  end

  always_comb begin
    test_status                                  = '0;
    test_status[MBIST_RUNNING]                   = running;
    test_status[MBIST_DONE]                      = done;
    test_status[MBIST_FAIL]                      = fail;
    test_status[MBIST_REFUSED]                   = refused;
    test_status[MBIST_MEMORIES +: TEST_MEMORIES] = failed;
  end

  assign test_record = record;

  // Pins, one register stage after the results
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= done;
      mbist_fail <= fail;
    end
  end

endmodule
