// ============================================================================
// ubr_sram_256x16.sv : single-port 256x16 ramp macro wrapper
// ============================================================================

module ubr_sram_256x16 (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_mode,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  // Memory test
  input  logic        test_select,
  input  logic        test_hold,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [7:0]  test_addr,
  input  logic [1:0]  test_data,
  input  logic [1:0]  test_mask,
  input  logic        test_check,
  input  logic [1:0]  test_expect,
  output logic        test_fail,
  output logic [4:0]  test_fail_bit
);

  logic        pin_read;
  logic        pin_write;
  logic [7:0]  pin_addr;
  logic [15:0] pin_data;
  logic [15:0] macro_dout;
  logic        macro_men;
  logic        macro_bist_en;
  logic        macro_bist_men;

  // Pin registers
  // A read wins over a write in the same cycle, so the macro is never read
  // and written at once. The acceptance rules keep the two apart; the
  // assertion below catches a request pair that breaks them.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pin_read  <= 1'b0;
      pin_write <= 1'b0;
    end else begin
      pin_read  <= read_en;
      pin_write <= write_en & ~read_en;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= read_en ? read_addr : write_addr;
    pin_data <= write_data;
  end

  // Test port registers
  // Each data and mask bus is driven by its two code registers, odd and
  // even bits.
  logic        test_select_pin;
  logic        test_hold_pin;
  logic        test_read_pin;
  logic        test_write_pin;
  logic        test_check_pin;
  logic [7:0]  test_addr_pin;
  logic [1:0]  test_data_pin;
  logic [1:0]  test_mask_pin;
  logic [1:0]  test_expect_pin;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      test_select_pin <= 1'b0;
      test_hold_pin   <= 1'b0;
      test_read_pin   <= 1'b0;
      test_write_pin  <= 1'b0;
      test_check_pin  <= 1'b0;
    end else begin
      test_select_pin <= test_select;
      test_hold_pin   <= test_hold;
      test_read_pin   <= test_read;
      test_write_pin  <= test_write;
      test_check_pin  <= test_check;
    end
  end

  always_ff @(posedge clk) begin
    test_addr_pin   <= test_addr;
    test_data_pin   <= test_data;
    test_mask_pin   <= test_mask;
    test_expect_pin <= test_expect;
  end

  // Enables, all held low in test mode
  assign macro_men      = (pin_read | pin_write) & ~test_hold_pin & ~scan_mode;
  assign macro_bist_en  = test_select_pin & ~scan_mode;
  assign macro_bist_men = (test_read_pin | test_write_pin) & ~scan_mode;

  // Macro
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (pin_write),
    .A_REN       (pin_read),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (test_write_pin),
    .A_BIST_REN  (test_read_pin),
    .A_BIST_ADDR (test_addr_pin),
    .A_BIST_DIN  ({8{test_data_pin}}),
    .A_BIST_BM   ({8{test_mask_pin}})
  );

  // Read data capture
  // The macro's clock-to-output uses most of the cycle, so its data goes
  // straight into this register with no gate in between.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // Test compare
  // The expected code reaches this wrapper in step with the captured read
  // data, and the lowest failing bit is registered a cycle later.
  logic [15:0] mismatch;
  logic [4:0]  lowest;

  assign mismatch = read_data ^ {8{test_expect_pin}};

  always_comb begin
    lowest = '0;
    for (int position = 15; position >= 0; position--) begin
      if (mismatch[position]) begin
        lowest = 5'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      test_fail <= 1'b0;
    end else begin
      test_fail <= test_check_pin && |mismatch;
    end
  end

  always_ff @(posedge clk) begin
    test_fail_bit <= lowest;
  end

  // Checks
  // Neither port may access the macro at an edge that changes its test port
  // selection, nor at the edges on either side. The check is off in reset
  // and in test mode, both of which may drop the selection next to an
  // access.
  logic port_access;

  assign port_access = macro_men | macro_bist_men;

  test_port_selection : assert property (@(posedge clk) disable iff (!srst_n || scan_mode)
    ($changed(macro_bist_en) || $past(macro_bist_en) != $past(macro_bist_en, 2))
    |-> !port_access && !($changed(macro_bist_en) && $past(port_access)));
  no_write_during_read : assert property (@(posedge clk) disable iff (!srst_n) !(read_en && write_en));

endmodule
