// ============================================================================
// ubr_xcheck_tb.sv : four-state outputs after reset and ring frames
// ============================================================================

`timescale 1ns / 1ps

module ubr_xcheck_tb;

  localparam int  CHAINS       = ubr_pkg::SCAN_CHAINS;
  localparam real CORE_HALF    = 3.76;
  localparam real RING_HALF    = 20.0;
  localparam int  IDLE_CYCLES  = 48;
  localparam int  SETTLE       = 16;
  localparam int  REPORT_LIMIT = 20;

  // Register addresses and STATUS bits
  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h001;
  localparam logic [11:0] ADDR_ERROR     = 12'h002;
  localparam logic [11:0] ADDR_TUNE_FREQ = 12'h004;
  localparam logic [11:0] ADDR_TUNE_REQ  = 12'h005;
  localparam logic [11:0] ADDR_NCO       = 12'h100;
  localparam int          READY          = 0;
  localparam int          ENABLED        = 1;
  localparam int          DRAINED        = 2;
  localparam int          FADE           = 3;
  localparam int          FADE_SLOT      = 4;
  localparam int          BANK           = 5;

  // The fade slot is read only while a fade is requested or running
  localparam logic [15:0] STATUS_MASK    = 16'h003F;
  localparam logic [15:0] IDLE_MASK      = 16'h002F;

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

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ==========================================================================
  // Findings
  // ==========================================================================

  int  findings;
  int  core_samples;
  int  ring_samples;
  bit  netlist;

  function automatic void finding(string text);
    findings++;
    if (findings <= REPORT_LIMIT) begin
      $display("  FAIL  %0.1f ns  %s", $realtime, text);
    end
  endfunction

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  // Checked on every falling core edge from the third rising edge after the
  // first core reset falls, when the reset has reached the core registers.
  // No sample is ever presented, so stk_valid stays low throughout.
  bit core_armed;

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown({mbist_done, mbist_fail}) || {mbist_done, mbist_fail} != 2'b00) begin
        finding($sformatf("mbist_done %b mbist_fail %b with no memory test started", mbist_done, mbist_fail));
      end
      if ($isunknown({stk_valid, stk_slot, stk_i, stk_q})) begin
        finding($sformatf("stk_valid %b stk_slot %b stk_i %b stk_q %b", stk_valid, stk_slot, stk_i, stk_q));
      end else if (stk_valid) begin
        finding("stk_valid high with no sample presented");
      end else if ({stk_slot, stk_i, stk_q} != '0) begin
        finding($sformatf("stk_slot %b stk_i %h stk_q %h while stk_valid is low", stk_slot, stk_i, stk_q));
      end
      // The netlist's scan outputs carry the last register of each chain,
      // whose value the interface leaves open in functional use.
      if (!netlist && scan_out !== '0) begin
        finding($sformatf("scan_out %b", scan_out));
      end
    end
  end

  // ==========================================================================
  // Ring outputs
  // ==========================================================================

  // The ring node resets without a clock, so its outputs are checked from
  // just after the first ring reset falls, and on every falling ring edge.
  bit ring_armed;

  function automatic void check_ring_outputs();
    ring_samples++;
    if ($isunknown({ring_out_valid, ring_out_sof, ring_out_data})) begin
      finding($sformatf("ring_out_valid %b ring_out_sof %b ring_out_data %b", ring_out_valid, ring_out_sof, ring_out_data));
    end else if (!ring_out_valid && {ring_out_sof, ring_out_data} != '0) begin
      finding($sformatf("ring_out_sof %b ring_out_data %h while ring_out_valid is low", ring_out_sof, ring_out_data));
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      check_ring_outputs();
    end
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  typedef struct {
    string       name;
    logic [15:0] words [4];
    bit          taken;
    bit          accept;
    logic [15:0] mask;
    logic [15:0] value;
  } frame_t;

  frame_t sent [$];
  int     frames_sent;
  int     frames_back;

  task automatic send(string name, bit read, logic [7:0] hop, logic [11:0] address, logic [31:0] data,
                      bit accept, logic [15:0] mask = '0, logic [15:0] value = '0);
    frame_t frame;
    frame.name     = name;
    frame.words[0] = {read, 7'd0, hop};
    frame.words[1] = {4'd0, address};
    frame.words[2] = data[31:16];
    frame.words[3] = data[15:0];
    frame.taken    = hop == 8'd0;
    frame.accept   = accept;
    frame.mask     = mask;
    frame.value    = value;
    sent.push_back(frame);
    frames_sent++;
    for (int word = 0; word < 4; word++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_sof   = word == 0;
      ring_in_data  = frame.words[word];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = '0;
    repeat (2) @(negedge ring_clk);
  endtask

  // Each returning frame is held against the one sent first: the header's
  // hop one lower, the accept and refuse flags of a taken frame, and the
  // STATUS or ERROR bits that the frame names.
  logic [15:0] returned [4];
  int          word_index = -1;

  always @(negedge ring_clk) begin
    if (ring_armed && ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1) begin
        word_index = 0;
      end
      if (word_index >= 0) begin
        returned[word_index] = ring_out_data;
        word_index++;
        if (word_index == 4) begin
          judge_frame();
          word_index = -1;
        end
      end
    end
  end

  function automatic void judge_frame();
    frame_t      frame;
    logic [1:0]  flags;
    logic [15:0] header;
    if (sent.size() == 0) begin
      finding("a frame came back that was never sent");
      return;
    end
    frame  = sent.pop_front();
    frames_back++;
    header = frame.words[0];
    header[7:0] = header[7:0] - 8'd1;
    flags  = frame.taken ? (frame.accept ? 2'b10 : 2'b01) : 2'b00;
    if (returned[0] !== header) begin
      finding($sformatf("%s: header %h back, %h expected", frame.name, returned[0], header));
    end
    if (returned[1] !== {flags, frame.words[1][13:0]}) begin
      finding($sformatf("%s: address word %h back, %h expected", frame.name, returned[1], {flags, frame.words[1][13:0]}));
    end
    if ((returned[3] & frame.mask) !== frame.value) begin
      finding($sformatf("%s: data %h back, %h expected under mask %h", frame.name, returned[3], frame.value, frame.mask));
    end
    $display("  frame %s back: %h %h %h %h", frame.name, returned[0], returned[1], returned[2], returned[3]);
  endfunction

  // ==========================================================================
  // Memory contents
  // ==========================================================================

  // Every word of the six macros must start unknown, or the check would
  // not show that no output depends on them.
  function automatic void check_memories();
    int known = 0;
    for (int word = 0; word < 256; word++) begin
`ifdef XCHECK_NETLIST
      known += !$isunknown(dut.\u_nco_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.\u_coef_b0_lo.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.\u_coef_b0_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.\u_coef_b1_lo.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.\u_coef_b1_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.\u_ramp.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
`else
      known += !$isunknown(dut.u_nco_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.u_coef_b0_lo.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.u_coef_b0_hi.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.u_coef_b1_lo.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.u_coef_b1_hi.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
      known += !$isunknown(dut.u_ramp.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
`endif
    end
    if (known != 0) begin
      finding($sformatf("%0d memory words known at the start", known));
    end else begin
      $display("xcheck: all 1536 words of the six memories unknown at the start");
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic logic [15:0] status_bits(bit ready, bit enabled, bit drained, bit fade, bit fade_slot, bit bank);
    logic [15:0] bits = '0;
    bits[READY]     = ready;
    bits[ENABLED]   = enabled;
    bits[DRAINED]   = drained;
    bits[FADE]      = fade;
    bits[FADE_SLOT] = fade_slot;
    bits[BANK]      = bank;
    return bits;
  endfunction

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // The design's assertions are disabled by the synchronized core reset,
  // which is unknown until the reset has passed its synchronizer, so they
  // are held off until then.
  initial begin
    $assertoff(0, dut);
`ifdef XCHECK_NETLIST
    netlist       = 1'b1;
`else
    netlist       = 1'b0;
`endif
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    mbist_start   = 1'b0;
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    chan_valid    = 1'b0;
    chan_slot     = 1'b0;
    chan_i        = '0;
    chan_q        = '0;
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = '0;
    findings      = 0;

    #1;
    check_memories();

    // Both resets, with both clocks running
    #9;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    ring_armed = 1'b1;
    check_ring_outputs();
    fork
      begin
        repeat (3) @(posedge core_clk);
        #0.1;
        core_armed = 1'b1;
        $asserton(0, dut);
      end
    join_none
    repeat (12) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_ring(4);
    ring_rst_n = 1'b1;
    $display("xcheck: both resets released at %0.1f ns, %0d idle ring cycles follow", $realtime, IDLE_CYCLES);
    wait_ring(IDLE_CYCLES);

    // Frames after power-up
    send("status idle",    1, 0, ADDR_STATUS, '0, 1, IDLE_MASK, status_bits(1, 0, 1, 0, 0, 0));
    send("error idle",     1, 0, ADDR_ERROR,  '0, 1, 16'hFFFF, 16'h0000);
    send("next node",      0, 1, ADDR_CTRL,   32'd1, 0);
    send("nco write",      0, 0, ADDR_NCO + 12'd5, 32'h1234_5678, 1);
    send("enable",         0, 0, ADDR_CTRL,   32'd1, 1);
    wait_ring(SETTLE);
    send("status enabled", 1, 0, ADDR_STATUS, '0, 1, IDLE_MASK, status_bits(1, 1, 0, 0, 0, 0));
    send("tune freq",      0, 0, ADDR_TUNE_FREQ, 32'h0100_0000, 1);
    send("tune request",   0, 0, ADDR_TUNE_REQ,  32'h0000_0301, 1);
    wait_ring(SETTLE);
    send("status fade",    1, 0, ADDR_STATUS, '0, 1, STATUS_MASK, status_bits(1, 1, 0, 1, 1, 0));
    send("disable",        0, 0, ADDR_CTRL,   32'd0, 1);
    wait_ring(SETTLE);
    send("status swapped", 1, 0, ADDR_STATUS, '0, 1, IDLE_MASK, status_bits(1, 0, 1, 0, 0, 1));
    send("error after",    1, 0, ADDR_ERROR,  '0, 1, 16'hFFFF, 16'h0000);

    // Core reset alone, shorter than a core cycle
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    #2;
    core_rst_n = 1'b1;
    $display("xcheck: core reset pulse at %0.1f ns", $realtime);
    wait_ring(IDLE_CYCLES);
    send("status core",    1, 0, ADDR_STATUS, '0, 1, IDLE_MASK, status_bits(1, 0, 1, 0, 0, 0));

    // Ring reset alone, between ring edges
    @(posedge ring_clk);
    #5;
    ring_rst_n = 1'b0;
    #1;
    check_ring_outputs();
    #1;
    ring_rst_n = 1'b1;
    $display("xcheck: ring reset pulse at %0.1f ns", $realtime);
    wait_ring(IDLE_CYCLES);
    send("status ring",    1, 0, ADDR_STATUS, '0, 1, IDLE_MASK, status_bits(1, 0, 1, 0, 0, 0));
    send("enable again",   0, 0, ADDR_CTRL,   32'd1, 1);
    wait_ring(SETTLE);
    send("status last",    1, 0, ADDR_STATUS, '0, 1, IDLE_MASK, status_bits(1, 1, 0, 0, 0, 0));
    wait_ring(8);

    if (frames_back != frames_sent) begin
      finding($sformatf("%0d of %0d frames came back", frames_back, frames_sent));
    end
    $display("xcheck: %0d core and %0d ring samples checked, %0d frames", core_samples, ring_samples, frames_back);
    if (findings == 0) begin
      $display("XCHECK PASS: no unknown output after reset");
    end else begin
      $error("XCHECK FAIL: %0d finding(s)", findings);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100_000;
    $fatal(1, "XCHECK FAIL: watchdog expired");
  end

endmodule
