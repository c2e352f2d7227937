// ============================================================================
// tmb_tile_scan_tb.sv : scan shift of the tile netlist
// ============================================================================

`timescale 1ns/1ps

module tmb_tile_scan_tb;

  import tmb_scan_size_pkg::*;

  logic              clk = 1'b0;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                failures;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  tmb_tile dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  tmb_scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    u_flush.shift();
    u_flush.check(failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
