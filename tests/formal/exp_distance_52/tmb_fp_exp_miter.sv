// ============================================================================
// tmb_fp_exp_miter.sv : exponential against its distance-52 mutant
// ============================================================================

module tmb_fp_exp_miter #(
  parameter int A_BF16 = 1
) (
  input logic        clk,
  input logic        en,
  input logic [31:0] a
);

  logic [31:0] y_original;
  logic [31:0] y_mutant;

  tmb_fp_exp #(.A_BF16(A_BF16)) u_original (
    .clk (clk),
    .en  (en),
    .a   (a),
    .y   (y_original)
  );

  tmb_fp_exp_mutant #(.A_BF16(A_BF16)) u_mutant (
    .clk (clk),
    .en  (en),
    .a   (a),
    .y   (y_mutant)
  );

  // Registers of both copies
  // The reader takes no hierarchical names, so join_registers.tcl drives
  // these from the flattened copies. Each copy has 315 bits besides s1_shift
  // and the output register y.
  logic [31:0]  output_original;
  logic [31:0]  output_mutant;
  logic [314:0] state_original;
  logic [314:0] state_mutant;
  logic [5:0]   shift_original;
  logic [5:0]   shift_mutant;

  logic shift_related;

  assign shift_related = (shift_original == shift_mutant)
                       || (shift_original >= 6'd36 && shift_mutant >= 6'd36);

  // Both copies start in one state, which may be any
  always_comb begin
    if ($initstate) begin
      assume (output_original == output_mutant);
      assume (state_original == state_mutant);
      assume (shift_original == shift_mutant);
    end
  end

  // Outputs and invariant
  always_comb begin
    assert (output_original == output_mutant);
    assert (state_original == state_mutant);
    assert (shift_related);
  end

endmodule
