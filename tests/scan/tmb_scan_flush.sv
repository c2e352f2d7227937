// ============================================================================
// tmb_scan_flush.sv : shift a pattern through every chain and compare
// ============================================================================

`timescale 1ns/1ps

module tmb_scan_flush #(
  parameter int CHAINS  = 1,
  parameter int DEPTH   = 560,
  parameter int COMPARE = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = DEPTH + COMPARE;

  logic pattern  [CHAINS][CYCLES];
  logic captured [CHAINS][CYCLES];

  // --------------------------------------------------------------------------
  // Pattern of each chain
  // --------------------------------------------------------------------------

  // A 32-bit Galois LFSR a chain, seeded by the chain's index
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1D87_2B41 ^ (32'(chain) * 32'h9E37_79B9);
      if (state == 0) state = 1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge and outputs are sampled just before it,
  // so a chain of L flops returns the bit of cycle t in cycle t + L.
  task automatic shift();
    make_patterns();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // The delay at which the chain's output repeats its input, inverted or not,
  // over every later cycle. Returns 0 when no delay up to DEPTH fits.
  function automatic int chain_delay(input int chain, output bit inverted);
    for (int delay = 1; delay <= DEPTH; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = delay; cycle < CYCLES && fits; cycle++) begin
          if (captured[chain][cycle] !== (pattern[chain][cycle - delay] ^ polarity[0])) fits = 1'b0;
        end
        if (fits) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  task automatic check(output int failures);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit inverted;
      int unknown;
      delay = chain_delay(chain, inverted);
      if (delay == 0) begin
        unknown = 0;
        for (int cycle = DEPTH; cycle < CYCLES; cycle++) begin
          if ($isunknown(captured[chain][cycle])) unknown++;
        end
        $display("SCAN chain %0d broken: no delay up to %0d returns the pattern (%0d of the last %0d bits unknown)",
                 chain, DEPTH, unknown, COMPARE);
        failures++;
      end else begin
        $display("SCAN chain %0d length %0d %s", chain, delay, inverted ? "inverted" : "true");
      end
    end
  endtask

endmodule
