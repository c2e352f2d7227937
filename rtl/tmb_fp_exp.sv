// ============================================================================
// tmb_fp_exp.sv : FP32 exponential, four stages
// ============================================================================

module tmb_fp_exp #(
  parameter int A_BF16 = 0
) (
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  output logic [31:0] y
);

  // A_BF16 keeps only the top 8 bits of a's significand
  localparam int MB = (A_BF16 != 0) ? 8 : 24;

  // log2(e) with 32 fraction bits
  localparam logic [32:0] LOG2E = 33'h1_7154_7653;

  // ==========================================================================
  // Stage 1: specials, x log2(e)
  // ==========================================================================

  logic          a_sign;
  logic [7:0]    a_exp;
  logic          a_man_zero;
  logic [MB-1:0] a_sig;

  assign a_sign     = a[31];
  assign a_exp      = a[30:23];
  assign a_man_zero = (a[22:24-MB] == '0);
  assign a_sig      = {1'b1, a[22:24-MB]};

  // Results that bypass the datapath
  logic        special;
  logic [31:0] special_value;

  always_comb begin
    special       = 1'b1;
    special_value = 32'h00000000;
    if (a_exp == 8'hFF && !a_man_zero) begin
      special_value = 32'h7FC00000;
    end else if (a_exp == 8'h00) begin
      special_value = 32'h3F800000;
    end else if (a_exp >= 8'd134) begin
      special_value = a_sign ? 32'h00000000 : 32'h7F800000;
    end else begin
      special = 1'b0;
    end
  end

  // Product scaled so that bit 21 and up hold t for the largest exponent
  logic [MB+32:0] product;
  logic [56:0]    product_full;
  logic [7:0]     distance;
  logic [5:0]     shift;

  assign product      = a_sig * LOG2E;
  assign product_full = 57'(product) << (24 - MB);
  assign distance     = 8'd133 - a_exp;
  assign shift        = (distance > 8'd36) ? 6'd36 : distance[5:0];

  // Stage 1 registers
  logic        s1_special;
  logic [31:0] s1_special_value;
  logic        s1_sign;
  logic [5:0]  s1_shift;
  logic [35:0] s1_product;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_special       <= special;
      s1_special_value <= special_value;
      s1_sign          <= a_sign;
      s1_shift         <= shift;
      s1_product       <= product_full[56:21];
    end
  end

  // ==========================================================================
  // Stage 2: fixed-point t, table, square
  // ==========================================================================

  // Negative t is the one's complement of its truncated magnitude
  logic [35:0] magnitude;
  logic [36:0] t;
  logic [8:0]  integer_part;
  logic [27:0] fraction;

  assign magnitude    = s1_product >> s1_shift;
  assign t            = {1'b0, magnitude} ^ {37{s1_sign}};
  assign integer_part = t[36:28];
  assign fraction     = t[27:0];

  logic [28:0] c0;
  logic [23:0] c1;
  logic [12:0] c2;

  tmb_fp_exp_table u_table (
    .index (fraction[27:22]),
    .c0    (c0),
    .c1    (c1),
    .c2    (c2)
  );

  logic [13:0] square_root;
  logic [27:0] square;

  assign square_root = fraction[21:8];
  assign square      = square_root * square_root;

  // Biased exponent without and with a rounding carry
  logic [9:0] biased;
  logic [9:0] biased_carry;

  assign biased       = {{1{integer_part[8]}}, integer_part} + 10'd127;
  assign biased_carry = {{1{integer_part[8]}}, integer_part} + 10'd128;

  // Stage 2 registers
  logic        s2_special;
  logic [31:0] s2_special_value;
  logic [9:0]  s2_biased;
  logic [9:0]  s2_biased_carry;
  logic [28:0] s2_c0;
  logic [23:0] s2_c1;
  logic [12:0] s2_c2;
  logic [19:0] s2_linear;
  logic [27:0] s2_square;

  always_ff @(posedge clk) begin
    if (en) begin
      s2_special       <= s1_special;
      s2_special_value <= s1_special_value;
      s2_biased        <= biased;
      s2_biased_carry  <= biased_carry;
      s2_c0            <= c0;
      s2_c1            <= c1;
      s2_c2            <= c2;
      s2_linear        <= fraction[21:2];
      s2_square        <= square;
    end
  end

  // ==========================================================================
  // Stage 3: quadratic, rounded at 2^-23
  // ==========================================================================

  logic [55:0] total;

  assign total = (56'(s2_c0) << 26) + ((56'(s2_c1) * 56'(s2_linear)) << 5) + 56'(s2_c2) * 56'(s2_square) + 56'h40000000;

  // Stage 3 registers
  logic        s3_special;
  logic [31:0] s3_special_value;
  logic [9:0]  s3_biased;
  logic [9:0]  s3_biased_carry;
  logic [24:0] s3_sig;

  always_ff @(posedge clk) begin
    if (en) begin
      s3_special       <= s2_special;
      s3_special_value <= s2_special_value;
      s3_biased        <= s2_biased;
      s3_biased_carry  <= s2_biased_carry;
      s3_sig           <= total[55:31];
    end
  end

  // ==========================================================================
  // Stage 4: exponent range, pack
  // ==========================================================================

  logic        carry;
  logic [9:0]  exp_final;
  logic [22:0] mantissa;

  assign carry     = s3_sig[24];
  assign exp_final = carry ? s3_biased_carry : s3_biased;
  assign mantissa  = carry ? s3_sig[23:1] : s3_sig[22:0];

  logic [31:0] result;

  always_comb begin
    if (s3_special) begin
      result = s3_special_value;
    end else if (!exp_final[9] && exp_final[8:0] >= 9'd255) begin
      result = 32'h7F800000;
    end else if (exp_final[9] || exp_final[8:0] == 9'd0) begin
      result = 32'h00000000;
    end else begin
      result = {1'b0, exp_final[7:0], mantissa};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
