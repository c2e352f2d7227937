// ============================================================================
// tmb_fp_mul.sv : FP32 multiplier, two stages
// ============================================================================

module tmb_fp_mul #(
  parameter int B_BF16 = 0
) (
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // B_BF16 keeps only the top 8 bits of b's significand
  localparam int NB = (B_BF16 != 0) ? 8 : 24;
  localparam int PW = 24 + NB;

  // ==========================================================================
  // Stage 1: classes, exponent, significand product
  // ==========================================================================

  logic          a_zero;
  logic          b_zero;
  logic          a_inf;
  logic          b_inf;
  logic          a_nan;
  logic          b_nan;
  logic [23:0]   a_sig;
  logic [NB-1:0] b_sig;

  assign a_zero = (a[30:23] == 8'h00);
  assign b_zero = (b[30:23] == 8'h00);
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:16] == 7'd0) && ((B_BF16 != 0) || (b[15:0] == 16'd0));
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && !b_inf;
  assign a_sig  = {1'b1, a[22:0]};
  assign b_sig  = {1'b1, b[22:24-NB]};

  // Special results
  logic special_nan;
  logic special_inf;
  logic special_zero;

  assign special_nan  = a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
  assign special_inf  = (a_inf || b_inf) && !special_nan;
  assign special_zero = (a_zero || b_zero) && !special_nan && !special_inf;

  // Biased exponent of the product before normalization
  logic [9:0] exp_sum;

  assign exp_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  // Synthesis builds the product as one compressor tree and carry network
  logic [PW-1:0] product;

  assign product = a_sig * b_sig;

  // Stage 1 registers
  logic          s1_sign;
  logic          s1_nan;
  logic          s1_inf;
  logic          s1_zero;
  logic [9:0]    s1_exp;
  logic [PW-1:0] s1_product;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_sign    <= a[31] ^ b[31];
      s1_nan     <= special_nan;
      s1_inf     <= special_inf;
      s1_zero    <= special_zero;
      s1_exp     <= exp_sum;
      s1_product <= product;
    end
  end

  // ==========================================================================
  // Stage 2: normalize, round, pack
  // ==========================================================================

  logic [47:0] product_full;

  assign product_full = 48'(s1_product) << (48 - PW);

  // Normalize by one place
  logic        high;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;

  assign high   = product_full[47];
  assign kept   = high ? product_full[47:24] : product_full[46:23];
  assign guard  = high ? product_full[23] : product_full[22];
  assign sticky = high ? (product_full[22:0] != 23'd0) : (product_full[21:0] != 22'd0);

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = guard && (sticky || kept[0]);
  assign rounded  = {1'b0, kept} + 25'(round_up);

  // Exponent after normalization and rounding
  logic [9:0] exp_final;
  logic       overflow;
  logic       underflow;

  assign exp_final = s1_exp + 10'(high) + 10'(rounded[24]);
  assign overflow  = !exp_final[9] && (exp_final[8:0] >= 9'd255);
  assign underflow = exp_final[9] || (exp_final[8:0] == 9'd0);

  // Pack
  logic [31:0] result;

  always_comb begin
    if (s1_nan) begin
      result = 32'h7FC00000;
    end else if (s1_inf || (!s1_zero && overflow)) begin
      result = {s1_sign, 8'hFF, 23'd0};
    end else if (s1_zero || underflow) begin
      result = {s1_sign, 31'd0};
    end else begin
      result = {s1_sign, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
