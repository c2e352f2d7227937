// ============================================================================
// tmb_power_dump.sv : value change dump of one time window
// ============================================================================

`timescale 1ns/1ps

module tmb_power_dump;

  string   file;
  realtime from_ns;
  realtime to_ns;

  // The window comes as +dump_file=, +dump_from_ns= and +dump_to_ns=. The run
  // ends with the window, because dumping slows the rest of it a hundredfold.
  initial begin
    if (!$value$plusargs("dump_file=%s", file) || !$value$plusargs("dump_from_ns=%f", from_ns) ||
        !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("BENCH FAIL: no dump window");
      $finish;
    end
    $dumpfile(file);
    #(from_ns);
    $dumpvars(1, tmb_top_tb.dut);
    $dumpvars(1, tmb_top_tb.dut.u_tile0);
    $dumpvars(1, tmb_top_tb.dut.u_tile1);
    $dumpvars(1, tmb_top_tb.dut.u_tile2);
    $dumpvars(1, tmb_top_tb.dut.u_tile3);
    $dumpvars(1, tmb_top_tb.dut.u_tile4);
    $dumpvars(1, tmb_top_tb.dut.u_tile5);
    $dumpvars(1, tmb_top_tb.dut.u_tile6);
    $dumpvars(1, tmb_top_tb.dut.u_tile7);
    #(to_ns - from_ns);
    $dumpflush;
    $display("DUMP window %0.3f to %0.3f ns", from_ns, to_ns);
    $finish;
  end

endmodule
