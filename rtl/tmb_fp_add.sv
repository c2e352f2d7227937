// ============================================================================
// tmb_fp_add.sv : FP32 adder and subtractor, two stages
// ============================================================================

module tmb_fp_add (
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        sub,
  output logic [31:0] y
);

  // ==========================================================================
  // Stage 1: classes, swap, align, add
  // ==========================================================================

  logic       sign_b;
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;

  assign sign_b = b[31] ^ sub;
  assign a_zero = (a[30:23] == 8'h00);
  assign b_zero = (b[30:23] == 8'h00);
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // Special results
  logic special_nan;
  logic special_inf;
  logic special_zero;
  logic special_sign;

  assign special_nan  = a_nan || b_nan || (a_inf && b_inf && (a[31] != sign_b));
  assign special_inf  = (a_inf || b_inf) && !special_nan;
  assign special_zero = a_zero && b_zero;
  assign special_sign = a_inf ? a[31] : (b_inf ? sign_b : (a[31] & sign_b));

  // Order by magnitude so that the difference is never negative
  logic        a_larger;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  exp_big;
  logic [7:0]  shift;
  logic        sign_big;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [23:0] sig_big;
  logic [23:0] sig_small;
  logic        subtract;

  assign a_larger  = (a[30:0] >= b[30:0]);
  assign diff_ab   = a[30:23] - b[30:23];
  assign diff_ba   = b[30:23] - a[30:23];
  assign sig_a     = {!a_zero, a[22:0] & {23{!a_zero}}};
  assign sig_b     = {!b_zero, b[22:0] & {23{!b_zero}}};
  assign exp_big   = a_larger ? a[30:23] : b[30:23];
  assign shift     = a_larger ? diff_ab : diff_ba;
  assign sign_big  = a_larger ? a[31] : sign_b;
  assign sig_big   = a_larger ? sig_a : sig_b;
  assign sig_small = a_larger ? sig_b : sig_a;
  assign subtract  = a[31] ^ sign_b;

  // Align with guard, round and sticky bits
  logic [4:0]  shift_clamped;
  logic [25:0] shifted;
  logic [25:0] lost_mask;
  logic        lost;
  logic [27:0] addend;

  assign shift_clamped = (shift > 8'd26) ? 5'd26 : shift[4:0];
  assign shifted       = {sig_small, 2'b00} >> shift_clamped;
  assign lost_mask     = ~(26'h3FFFFFF << shift_clamped);
  assign lost          = ({sig_small, 2'b00} & lost_mask) != 26'd0;
  assign addend        = {1'b0, shifted, lost};

  logic [27:0] total;

  assign total = subtract ? ({1'b0, sig_big, 3'b000} - addend) : ({1'b0, sig_big, 3'b000} + addend);

  // Stage 1 registers
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic        s1_special_sign;
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [27:0] s1_total;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_nan          <= special_nan;
      s1_inf          <= special_inf;
      s1_zero         <= special_zero;
      s1_special_sign <= special_sign;
      s1_sign         <= sign_big;
      s1_exp          <= exp_big;
      s1_total        <= total;
    end
  end

  // ==========================================================================
  // Stage 2: normalize, round, pack
  // ==========================================================================

  // Leading zero count
  logic [4:0] lead;

  always_comb begin
    lead = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (s1_total[i]) begin
        lead = 5'(27 - i);
      end
    end
  end

  logic [27:0] normal;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;

  assign normal = s1_total << lead;
  assign kept   = normal[27:4];
  assign guard  = normal[3];
  assign sticky = (normal[2:0] != 3'd0);

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = guard && (sticky || kept[0]);
  assign rounded  = {1'b0, kept} + 25'(round_up);

  // Exponent is exp_big + 1 - lead, plus the rounding carry
  logic [9:0] exp_final;
  logic       overflow;
  logic       underflow;
  logic       cancel;

  assign exp_final = {2'b00, s1_exp} + 10'd1 - {5'd0, lead} + 10'(rounded[24]);
  assign overflow  = !exp_final[9] && (exp_final[8:0] >= 9'd255);
  assign underflow = exp_final[9] || (exp_final[8:0] == 9'd0);
  assign cancel    = (s1_total == 28'd0);

  // Pack
  logic [31:0] result;

  always_comb begin
    if (s1_nan) begin
      result = 32'h7FC00000;
    end else if (s1_inf) begin
      result = {s1_special_sign, 8'hFF, 23'd0};
    end else if (s1_zero) begin
      result = {s1_special_sign, 31'd0};
    end else if (cancel) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {s1_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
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
