// ============================================================================
// ubr_ring_node.sv : register ring frame decode, acceptance and forwarding
// ============================================================================

module ubr_ring_node (
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,

  // Ring
  input  logic                               ring_in_valid,
  input  logic                               ring_in_sof,
  input  logic [15:0]                        ring_in_data,
  output logic                               ring_out_valid,
  output logic                               ring_out_sof,
  output logic [15:0]                        ring_out_data,

  // View of the core
  input  logic                               xrst_hold,
  input  logic [ubr_pkg::STATUS_BITS-1:0]    status,
  input  logic                               status_fresh,
  input  logic [2:0]                         queue_used,

  // Write queue
  output logic                               push,
  output logic [11:0]                        push_addr,
  output logic [31:0]                        push_data
);

  // Register addresses
  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h001;
  localparam logic [11:0] ADDR_ERROR        = 12'h002;
  localparam logic [11:0] ADDR_ERR_CLEAR    = 12'h003;
  localparam logic [11:0] ADDR_TUNE_FREQ    = 12'h004;
  localparam logic [11:0] ADDR_TUNE_REQ     = 12'h005;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h00E;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_FAIL   = 12'h00D;

  // Read selects
  localparam logic [1:0] READ_STATUS       = 2'd0;
  localparam logic [1:0] READ_ERROR        = 2'd1;
  localparam logic [1:0] READ_MBIST_STATUS = 2'd2;
  localparam logic [1:0] READ_MBIST_FAIL   = 2'd3;

  logic        word_valid;
  logic        word_sof;
  logic [15:0] word_data;

  logic        last_live;
  logic [1:0]  last_index;
  logic        live;
  logic [1:0]  index;

  logic        take;
  logic        read;
  logic        accepted;
  logic        busy_write;
  logic        error_clear;
  logic [1:0]  read_select;

  logic        header;
  logic        address_word;
  logic        high_word;
  logic        low_word;

  logic [11:0] address;
  logic        class_control;
  logic        class_tuning;
  logic        class_setup;
  logic        class_shadow;
  logic        readable;

  logic [3:0]  write_count;
  logic        view_reset;
  logic        view_test;
  logic        view_busy;
  logic        view_fade;
  logic        view_enabled;
  logic        view_disabled;
  logic        view_draining;
  logic        room;
  logic        write_ok;
  logic        accept_now;
  logic        push_now;

  logic        refused;
  logic [15:0] status_word;
  logic [15:0] error_word;
  logic [15:0] mbist_status_word;
  logic [15:0] mbist_fail_word;
  logic [15:0] read_word;
  logic [15:0] forward_data;

  logic [11:0] frame_addr;
  logic [15:0] frame_high;
  logic [15:0] frame_low;

  // Incoming word
  // The word is decoded as it arrives and leaves through the output
  // register, so that every word is forwarded one ring cycle later
  // (ubr_engine interface specification, 5.1). The ring ports leave about
  // 21.8 ns for this decode (ubr_engine block plan, 4.2).
  assign word_valid = ring_in_valid;
  assign word_sof   = ring_in_sof;
  assign word_data  = ring_in_data;

  // Word position
  // A sof word always opens a frame. Any other valid word continues the
  // open frame up to its fourth word, and a gap abandons the frame.
  assign live  = word_valid && (word_sof || (last_live && last_index != 2'd3));
  assign index = word_sof ? 2'd0 : last_index + 2'd1;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      last_live  <= 1'b0;
      last_index <= 2'd0;
    end else begin
      last_live  <= live;
      last_index <= index;
    end
  end

  assign header       = live && index == 2'd0;
  assign address_word = live && index == 2'd1 && take;
  assign high_word    = live && index == 2'd2 && take;
  assign low_word     = live && index == 2'd3 && take;

  // Target class
  assign address       = word_data[11:0];
  assign class_control = address == ADDR_CTRL || address == ADDR_ERR_CLEAR || address == ADDR_TUNE_FREQ;
  assign class_tuning  = address == ADDR_TUNE_REQ;
  assign class_setup   = address == ADDR_MBIST_CTRL
                      || (address >= 12'h008 && address <= 12'h00B)
                      || address[11:8] == 4'h1
                      || address[11:8] == 4'h2
                      || address[11:8] == 4'h6
                      || address[11:8] == 4'h7;
  assign class_shadow  = address[11:8] == 4'h4 || address[11:8] == 4'h5;
  assign readable      = address == ADDR_STATUS
                      || address == ADDR_ERROR
                      || address == ADDR_MBIST_STATUS
                      || address == ADDR_MBIST_FAIL;

  // View of the core
  assign view_reset    = xrst_hold;
  assign view_test     = status[ubr_pkg::ST_MBIST + ubr_pkg::MBIST_RUNNING];
  assign view_busy     = !status_fresh || write_count != status[ubr_pkg::ST_EXEC_CNT +: 4];
  assign view_fade     = status[ubr_pkg::ST_FADE];
  assign view_enabled  = status[ubr_pkg::ST_ENABLED];
  assign view_disabled = !view_enabled && status[ubr_pkg::ST_DRAINED];
  assign view_draining = !view_enabled && !status[ubr_pkg::ST_DRAINED];

  // Queue room, counting a write that is still on its way in
  assign room = ({1'b0, queue_used} + {3'd0, push}) < 4'd4;

  // Acceptance
  always_comb begin
    write_ok = 1'b0;
    if (!view_reset && !view_test) begin
      if (class_control) begin
        write_ok = 1'b1;
      end else if (!view_busy && !view_fade) begin
        if (class_shadow) begin
          write_ok = view_enabled || view_disabled || view_draining;
        end else if (class_setup) begin
          write_ok = view_disabled;
        end else if (class_tuning) begin
          write_ok = view_enabled;
        end
      end
    end
  end

  assign accept_now = read ? readable : write_ok && room;

  // Frame attributes
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      take        <= 1'b0;
      read        <= 1'b0;
      accepted    <= 1'b0;
      busy_write  <= 1'b0;
      error_clear <= 1'b0;
      read_select <= READ_STATUS;
    end else if (header) begin
      take        <= word_data[7:0] == 8'd0;
      read        <= word_data[15];
    end else if (address_word) begin
      accepted    <= accept_now;
      busy_write  <= address == ADDR_CTRL || address == ADDR_TUNE_REQ || address == ADDR_MBIST_CTRL;
      error_clear <= address == ADDR_ERR_CLEAR;
      case (address)
        ADDR_ERROR:        read_select <= READ_ERROR;
        ADDR_MBIST_STATUS: read_select <= READ_MBIST_STATUS;
        ADDR_MBIST_FAIL:   read_select <= READ_MBIST_FAIL;
        default:           read_select <= READ_STATUS;
      endcase
    end
  end

  // Write data
  always_ff @(posedge ring_clk) begin
    if (address_word) begin
      frame_addr <= address;
    end
    if (high_word) begin
      frame_high <= word_data;
    end
    frame_low <= word_data;
  end

  // Push
  // The push flag has no reset, because it drives the queue, which a ring
  // reset does not clear. A ring reset that lands on its edge then only
  // leaves it undecided for one ring cycle, not the queue.
  assign push_now = low_word && !read && accepted && !xrst_hold;

  always_ff @(posedge ring_clk) begin
    push <= push_now;
  end

  assign push_addr = frame_addr;
  assign push_data = {frame_high, frame_low};

  // Busy-making writes, counted when pushed
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_count <= 4'd0;
    end else if (xrst_hold) begin
      write_count <= 4'd0;
    end else if (push_now && busy_write) begin
      write_count <= write_count + 4'd1;
    end
  end

  // Sticky refused bit
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
    end else if (address_word && !accept_now) begin
      refused <= 1'b1;
    end else if (push_now && error_clear && word_data[0]) begin
      refused <= 1'b0;
    end
  end

  // Read values
  assign status_word = {
    status[ubr_pkg::ST_STEP +: 8],
    view_test,
    view_busy,
    status[ubr_pkg::ST_BANK],
    status[ubr_pkg::ST_FADE_SLOT],
    status[ubr_pkg::ST_FADE],
    status[ubr_pkg::ST_DRAINED],
    status[ubr_pkg::ST_ENABLED],
    !view_reset
  };

  assign error_word = {
    6'd0,
    status[ubr_pkg::ST_RATE_ERR +: 2],
    6'd0,
    status[ubr_pkg::ST_DROPPED],
    refused
  };

  assign mbist_status_word = 16'(status[ubr_pkg::ST_MBIST +: ubr_pkg::MBIST_STATUS_BITS]);
  assign mbist_fail_word   = status[ubr_pkg::ST_MBIST_REC +: ubr_pkg::MBIST_RECORD_BITS];

  always_comb begin
    case (read_select)
      READ_ERROR:        read_word = error_word;
      READ_MBIST_STATUS: read_word = mbist_status_word;
      READ_MBIST_FAIL:   read_word = mbist_fail_word;
      default:           read_word = status_word;
    endcase
  end

  // Forwarded word
  always_comb begin
    forward_data = word_data;
    if (header) begin
      forward_data[7:0] = word_data[7:0] - 8'd1;
    end else if (address_word) begin
      forward_data[15] = accept_now;
      forward_data[14] = !accept_now;
    end else if (high_word && read && accepted) begin
      forward_data = 16'd0;
    end else if (low_word && read && accepted) begin
      forward_data = read_word;
    end
  end

  // Output register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= 16'd0;
    end else begin
      ring_out_valid <= word_valid;
      ring_out_sof   <= word_valid && word_sof;
      ring_out_data  <= word_valid ? forward_data : 16'd0;
    end
  end

endmodule
