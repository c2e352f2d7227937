// ============================================================================
// tmb_fp_recip.sv : FP32 reciprocal, three stages
// ============================================================================

module tmb_fp_recip (
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  output logic [31:0] y
);

  // ==========================================================================
  // Stage 1: specials, table, square
  // ==========================================================================

  logic       a_sign;
  logic [7:0] a_exp;
  logic       a_man_zero;

  assign a_sign     = a[31];
  assign a_exp      = a[30:23];
  assign a_man_zero = (a[22:0] == 23'd0);

  // Powers of two are exact, so they join the bypassed results
  logic [7:0]  power_exp;
  logic        special;
  logic [31:0] special_value;

  assign power_exp = 8'd254 - a_exp;

  always_comb begin
    special       = 1'b1;
    special_value = {a_sign, 31'd0};
    if (a_exp == 8'hFF && !a_man_zero) begin
      special_value = 32'h7FC00000;
    end else if (a_exp == 8'hFF) begin
      special_value = {a_sign, 31'd0};
    end else if (a_exp == 8'h00) begin
      special_value = {a_sign, 8'hFF, 23'd0};
    end else if (a_man_zero) begin
      special_value = (a_exp == 8'd254) ? {a_sign, 31'd0} : {a_sign, power_exp, 23'd0};
    end else begin
      special = 1'b0;
    end
  end

  logic [28:0] c0;
  logic [24:0] c1;
  logic [12:0] c2;

  tmb_fp_recip_table u_table (
    .index (a[22:16]),
    .c0    (c0),
    .c1    (c1),
    .c2    (c2)
  );

  logic [13:0] square_root;
  logic [27:0] square;

  assign square_root = a[15:2];
  assign square      = square_root * square_root;

  // Stage 1 registers
  logic        s1_special;
  logic [31:0] s1_special_value;
  logic        s1_sign;
  logic        s1_underflow;
  logic [7:0]  s1_exp;
  logic [28:0] s1_c0;
  logic [24:0] s1_c1;
  logic [12:0] s1_c2;
  logic [15:0] s1_linear;
  logic [27:0] s1_square;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_special       <= special;
      s1_special_value <= special_value;
      s1_sign          <= a_sign;
      s1_underflow     <= (a_exp >= 8'd253);
      s1_exp           <= 8'd253 - a_exp;
      s1_c0            <= c0;
      s1_c1            <= c1;
      s1_c2            <= c2;
      s1_linear        <= a[15:0];
      s1_square        <= square;
    end
  end

  // ==========================================================================
  // Stage 2: quadratic, rounded at 2^-23
  // ==========================================================================

  // c1 is negative and the table holds its magnitude. The table generator
  // proves that the sum stays below 2^55 for every fraction.
  logic [55:0] total;

  assign total = (56'(s1_c0) << 26) - ((56'(s1_c1) * 56'(s1_linear)) << 7) + 56'(s1_c2) * 56'(s1_square) + 56'h40000000;

  // Stage 2 registers
  logic        s2_special;
  logic [31:0] s2_special_value;
  logic        s2_sign;
  logic        s2_underflow;
  logic [7:0]  s2_exp;
  logic [23:0] s2_sig;

  always_ff @(posedge clk) begin
    if (en) begin
      s2_special       <= s1_special;
      s2_special_value <= s1_special_value;
      s2_sign          <= s1_sign;
      s2_underflow     <= s1_underflow;
      s2_exp           <= s1_exp;
      s2_sig           <= total[54:31];
    end
  end

  // ==========================================================================
  // Stage 3: pack
  // ==========================================================================

  logic [31:0] result;

  always_comb begin
    if (s2_special) begin
      result = s2_special_value;
    end else if (s2_underflow) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, s2_exp, s2_sig[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
