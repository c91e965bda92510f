// ============================================================================
// ubr_power_window.sv : value dump over a memory test window
// ============================================================================

`timescale 1ns / 1ps

module ubr_power_window;

  string  dump_file  = "";
  int     session    = 3;
  int     from       = 261;
  int     cycles     = 2000;
  int     requests   = 0;
  longint edge_count = 0;
  longint start_edge = 0;
  logic   start_seen = 1'b0;
  bit     dumping    = 0;
  bit     dumped     = 0;

  initial begin
    void'($value$plusargs("power_vcd=%s", dump_file));
    void'($value$plusargs("power_session=%d", session));
    void'($value$plusargs("power_from=%d", from));
    void'($value$plusargs("power_cycles=%d", cycles));
    if (dump_file != "")
      $display("POWER WINDOW armed: test %0d, edges S + %0d to S + %0d", session, from, from + cycles);
  end

  // A pin request is the first rising edge S at which mbist_start is high
  // after an edge at which it was low, as the block samples it. Tests
  // started over the ring are not counted.
  always @(posedge ubr_tb.core_clk) begin
    edge_count++;
    if (ubr_tb.mbist_start === 1'b1 && start_seen === 1'b0) begin
      requests++;
      if (requests == session)
        start_edge = edge_count;
    end
    start_seen = ubr_tb.mbist_start;

    if (dump_file != "" && start_edge != 0) begin
      if (edge_count == start_edge + from) begin
        if (ubr_tb.mbist_done !== 1'b0)
          $error("POWER WINDOW: mbist_done is %b at S + %0d, the test is not running", ubr_tb.mbist_done, from);
        $dumpfile(dump_file);
        $dumpvars(2, ubr_tb.dut);
        dumping = 1;
        $display("POWER WINDOW from %0.3f ns: edge S + %0d, S at %0.3f ns", $realtime, from,
                 $realtime - from * ubr_tb.core_period);
      end else if (dumping && edge_count == start_edge + from + cycles) begin
        if (ubr_tb.mbist_done !== 1'b0)
          $error("POWER WINDOW: mbist_done is %b at S + %0d, the test ended inside the window",
                 ubr_tb.mbist_done, from + cycles);
        // The run ends here, because a dump that is switched off writes every
        // signal as unknown at that time.
        $dumpflush;
        dumping = 0;
        dumped  = 1;
        $display("POWER WINDOW to %0.3f ns: edge S + %0d, %0d core cycles", $realtime, from + cycles, cycles);
        $finish;
      end
    end
  end

  final begin
    if (dump_file != "" && !dumped)
      $error("POWER WINDOW: test %0d never reached edge S + %0d", session, from + cycles);
  end

endmodule
