// ============================================================================
// tmb_gradient.sv : reverse bank reads, gk and gv, carry loops
// ============================================================================

module tmb_gradient
  import tmb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [TILE_PAR_LATENCY:0]    gr_valid,
  input  logic [TILE_PAR_LATENCY:0]    gr_first,
  input  logic [TILE_PAR_LATENCY:0]    gr_pass,
  input  logic [1:0]                   channel,
  input  logic                         carry_enable,
  input  logic [1:0][3:0][63:0]        param_sets,

  input  logic [47:0]                  gr_data,
  input  logic [63:0]                  bank_data,

  output logic [31:0]                  hvy,
  output logic [31:0]                  sws,
  output logic [31:0]                  out_gr_data
);

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  // Stage s is the register loaded s edges after the tile input register.
  localparam int S_X    = FP_EXP_LATENCY;
  localparam int S_Q    = S_X + 2;
  localparam int S_QV   = S_Q + 2;
  localparam int S_READ = S_X + 3;
  localparam int S_DEN  = S_READ + 2;
  localparam int S_NUM  = S_QV + 2;
  localparam int S_R    = S_DEN + FP_RECIP_LATENCY;
  localparam int S_GA   = S_R;
  localparam int S_GB   = S_R + 2;
  localparam int S_H    = S_GB + 2;
  localparam int S_HVY  = S_H + 2;
  localparam int S_GK   = S_HVY + 2;
  localparam int S_OUT  = S_GK + 1;

  localparam logic [31:0] ONE      = 32'h3f80_0000;
  localparam logic [31:0] POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;

  if (S_OUT != TILE_GRAD_LATENCY) begin : g_latency_check
    $error("tmb_gradient: output stage %0d differs from TILE_GRAD_LATENCY", S_OUT);
  end

  if (FP_MUL_LATENCY != 2 || FP_ADD_LATENCY != 2) begin : g_loop_check
    $error("tmb_gradient: the carry loops need a 2-stage multiply and a 2-stage add");
  end

  logic [1:0] channel_at [S_OUT:0];

  for (genvar s = 0; s <= S_OUT; s++) begin : g_channel
    assign channel_at[s] = channel - 2'(s);
  end

  logic [31:0] k_in;

  assign k_in = {gr_data[15:0], 16'd0};

  // --------------------------------------------------------------------------
  // Operand delays
  // --------------------------------------------------------------------------

  logic [31:0] x;
  logic [31:0] q;
  logic [31:0] num;
  logic [31:0] xga;
  logic [31:0] gaa;
  logic [31:0] gv;

  // Each long delay is a circular buffer that writes one entry a token and
  // registers its word again at every stage that reads it, so that only the
  // written entry and the taps are clocked.
  logic [15:0] v_tap  [3];
  logic [15:0] gy_tap [1];
  logic [31:0] x_tap  [2];
  logic [31:0] q_tap  [2];
  logic [31:0] a_tap  [2];
  logic [31:0] b_tap  [1];

  tmb_delay_buffer #(
    .WIDTH   (16),
    .DEPTH   (S_GB - 1),
    .TAPS    (3),
    .TAP_AGE ({8'(S_GB), 8'(S_GA), 8'(S_Q)})
  ) u_v_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (gr_valid[0]),
    .write_data (gr_data[31:16]),
    .tap_load   ({gr_valid[S_GB-1], gr_valid[S_GA-1], gr_valid[S_Q-1]}),
    .tap_data   (v_tap)
  );

  tmb_delay_buffer #(
    .WIDTH   (16),
    .DEPTH   (S_R - 1),
    .TAPS    (1),
    .TAP_AGE ({8'(S_R)})
  ) u_gy_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (gr_valid[0]),
    .write_data (gr_data[47:32]),
    .tap_load   (gr_valid[S_R-1]),
    .tap_data   (gy_tap)
  );

  tmb_delay_buffer #(
    .WIDTH   (32),
    .DEPTH   (S_H - S_X - 1),
    .TAPS    (2),
    .TAP_AGE ({8'(S_H - S_X), 8'(S_GA - S_X)})
  ) u_x_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (gr_valid[S_X]),
    .write_data (x),
    .tap_load   ({gr_valid[S_H-1], gr_valid[S_GA-1]}),
    .tap_data   (x_tap)
  );

  tmb_delay_buffer #(
    .WIDTH   (32),
    .DEPTH   (S_GB - S_Q - 1),
    .TAPS    (2),
    .TAP_AGE ({8'(S_GB - S_Q), 8'(S_READ - S_Q)})
  ) u_q_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (gr_valid[S_Q]),
    .write_data (q),
    .tap_load   ({gr_valid[S_GB-1], gr_valid[S_READ-1]}),
    .tap_data   (q_tap)
  );

  tmb_delay_buffer #(
    .WIDTH   (32),
    .DEPTH   (S_GA - S_READ - 1),
    .TAPS    (2),
    .TAP_AGE ({8'(S_GA - S_READ), 8'(S_QV - S_READ)})
  ) u_a_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (gr_valid[S_READ]),
    .write_data (bank_data[31:0]),
    .tap_load   ({gr_valid[S_GA-1], gr_valid[S_QV-1]}),
    .tap_data   (a_tap)
  );

  tmb_delay_buffer #(
    .WIDTH   (32),
    .DEPTH   (S_GB - S_READ - 1),
    .TAPS    (1),
    .TAP_AGE ({8'(S_GB - S_READ)})
  ) u_b_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (gr_valid[S_READ]),
    .write_data (bank_data[63:32]),
    .tap_load   (gr_valid[S_GB-1]),
    .tap_data   (b_tap)
  );

  // Words at their stages
  logic [15:0] v_at_q;
  logic [15:0] v_at_ga;
  logic [15:0] v_at_gb;
  logic [15:0] gy_at_r;
  logic [31:0] x_at_ga;
  logic [31:0] x_at_h;
  logic [31:0] q_at_read;
  logic [31:0] q_at_gb;
  logic [31:0] a_at_qv;
  logic [31:0] a_at_ga;
  logic [31:0] b_at_gb;

  assign v_at_q    = v_tap[0];
  assign v_at_ga   = v_tap[1];
  assign v_at_gb   = v_tap[2];
  assign gy_at_r   = gy_tap[0];
  assign x_at_ga   = x_tap[0];
  assign x_at_h    = x_tap[1];
  assign q_at_read = q_tap[0];
  assign q_at_gb   = q_tap[1];
  assign a_at_qv   = a_tap[0];
  assign a_at_ga   = a_tap[1];
  assign b_at_gb   = b_tap[0];

  // Two-stage delays stay shift registers, where a buffer saves nothing
  logic [31:0] num_delay [S_R:S_NUM+1];
  logic [31:0] xga_delay [S_H:S_GA+3];
  logic [31:0] gaa_delay [S_H:S_GA+3];
  logic [31:0] gv_delay  [S_GK:S_HVY+1];

  always_ff @(posedge clk) begin
    if (gr_valid[S_NUM]) begin
      num_delay[S_NUM+1] <= num;
    end
    for (int s = S_NUM + 1; s < S_R; s++) begin
      if (gr_valid[s]) begin
        num_delay[s+1] <= num_delay[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gr_valid[S_GA+2]) begin
      xga_delay[S_GA+3] <= xga;
      gaa_delay[S_GA+3] <= gaa;
    end
    for (int s = S_GA + 3; s < S_H; s++) begin
      if (gr_valid[s]) begin
        xga_delay[s+1] <= xga_delay[s];
        gaa_delay[s+1] <= gaa_delay[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gr_valid[S_HVY]) begin
      gv_delay[S_HVY+1] <= gv;
    end
    for (int s = S_HVY + 1; s < S_GK; s++) begin
      if (gr_valid[s]) begin
        gv_delay[s+1] <= gv_delay[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Parameters of the token's pass
  // --------------------------------------------------------------------------

  // A bubble loads 1.0 into the decay registers of the carry loops.
  logic [31:0] e;
  logic [31:0] d_ga;
  logic [31:0] d_gb;

  always_ff @(posedge clk) begin
    if (gr_valid[S_X-1]) begin
      e <= param_sets[gr_pass[S_X-1]][channel_at[S_X-1]][63:32];
    end
    if (gr_valid[S_GA-1] || gr_valid[S_GA]) begin
      d_ga <= gr_valid[S_GA-1] ? param_sets[gr_pass[S_GA-1]][channel_at[S_GA-1]][31:0] : ONE;
    end
    if (gr_valid[S_GB-1] || gr_valid[S_GB]) begin
      d_gb <= gr_valid[S_GB-1] ? param_sets[gr_pass[S_GB-1]][channel_at[S_GB-1]][31:0] : ONE;
    end
  end

  // --------------------------------------------------------------------------
  // Numerator, denominator and reciprocal
  // --------------------------------------------------------------------------

  logic [31:0] qv;
  logic [31:0] den;
  logic [31:0] r;

  tmb_fp_exp #(.A_BF16(1)) u_exp (
    .clk (clk),
    .en  (|gr_valid[S_X-1:0]),
    .a   (k_in),
    .y   (x)
  );

  tmb_fp_mul u_q_mul (
    .clk (clk),
    .en  (gr_valid[S_X] | gr_valid[S_X+1]),
    .a   (x),
    .b   (e),
    .y   (q)
  );

  tmb_fp_mul #(.B_BF16(1)) u_qv_mul (
    .clk (clk),
    .en  (gr_valid[S_Q] | gr_valid[S_Q+1]),
    .a   (q),
    .b   ({v_at_q, 16'd0}),
    .y   (qv)
  );

  tmb_fp_add u_den_add (
    .clk (clk),
    .en  (gr_valid[S_READ] | gr_valid[S_READ+1]),
    .a   (bank_data[63:32]),
    .b   (q_at_read),
    .sub (1'b0),
    .y   (den)
  );

  tmb_fp_add u_num_add (
    .clk (clk),
    .en  (gr_valid[S_QV] | gr_valid[S_QV+1]),
    .a   (a_at_qv),
    .b   (qv),
    .sub (1'b0),
    .y   (num)
  );

  tmb_fp_recip u_recip (
    .clk (clk),
    .en  (|gr_valid[S_R-1:S_DEN]),
    .a   (den),
    .y   (r)
  );

  // --------------------------------------------------------------------------
  // Output gradient terms
  // --------------------------------------------------------------------------

  logic [31:0] y;
  logic [31:0] g1;
  logic [31:0] g2;
  logic [31:0] h;
  logic [31:0] vy;

  tmb_fp_mul u_y_mul (
    .clk (clk),
    .en  (gr_valid[S_R] | gr_valid[S_R+1]),
    .a   (num_delay[S_R]),
    .b   (r),
    .y   (y)
  );

  tmb_fp_mul #(.B_BF16(1)) u_g1_mul (
    .clk (clk),
    .en  (gr_valid[S_R] | gr_valid[S_R+1]),
    .a   (r),
    .b   ({gy_at_r, 16'd0}),
    .y   (g1)
  );

  tmb_fp_mul u_g2_mul (
    .clk (clk),
    .en  (gr_valid[S_GB] | gr_valid[S_GB+1]),
    .a   (g1),
    .b   (y),
    .y   (g2)
  );

  tmb_fp_mul u_h_mul (
    .clk (clk),
    .en  (gr_valid[S_GB] | gr_valid[S_GB+1]),
    .a   (q_at_gb),
    .b   (g1),
    .y   (h)
  );

  tmb_fp_add u_vy_sub (
    .clk (clk),
    .en  (gr_valid[S_GB] | gr_valid[S_GB+1]),
    .a   ({v_at_gb, 16'd0}),
    .b   (y),
    .sub (1'b1),
    .y   (vy)
  );

  tmb_fp_mul u_hvy_mul (
    .clk (clk),
    .en  (gr_valid[S_H] | gr_valid[S_H+1]),
    .a   (h),
    .b   (vy),
    .y   (hvy)
  );

  // --------------------------------------------------------------------------
  // Carry loops
  // --------------------------------------------------------------------------

  // Each loop is a 2-stage multiply by d and a 2-stage add, so a channel
  // meets its own carry again after four edges. A bubble multiplies by 1.0
  // and adds a zero that leaves every value unchanged.
  logic [31:0] ga;
  logic [31:0] gb;
  logic [31:0] ga_use;
  logic [31:0] gb_use;
  logic [31:0] ga_decayed;
  logic [31:0] gb_decayed;
  logic [31:0] ga_loop;
  logic [31:0] gb_loop;
  logic        ga_clear;
  logic        gb_clear;
  logic        ga_loop_clear;
  logic        gb_loop_clear;
  logic        g1_valid;
  logic        g2_valid;

  // Selects in front of the loop operators come straight from registers of
  // their own, because the valid bits also fan out to every stage enable.
  // The loops and the carry terms clear their carries apart, so that the
  // terms' multipliers do not load the loop path.
  always_ff @(posedge clk) begin
    ga_clear      <= gr_valid[S_GA-1] & gr_first[S_GA-1];
    gb_clear      <= gr_valid[S_GB-1] & gr_first[S_GB-1];
    ga_loop_clear <= gr_valid[S_GA-1] & gr_first[S_GA-1];
    gb_loop_clear <= gr_valid[S_GB-1] & gr_first[S_GB-1];
    g1_valid      <= gr_valid[S_GA+1];
    g2_valid      <= gr_valid[S_GB+1];
  end

  assign ga_use  = ga_clear ? POS_ZERO : ga;
  assign gb_use  = gb_clear ? POS_ZERO : gb;
  assign ga_loop = ga_loop_clear ? POS_ZERO : ga;
  assign gb_loop = gb_loop_clear ? POS_ZERO : gb;

  tmb_fp_mul u_ga_mul (
    .clk (clk),
    .en  (carry_enable),
    .a   (d_ga),
    .b   (ga_loop),
    .y   (ga_decayed)
  );

  tmb_fp_add u_ga_add (
    .clk (clk),
    .en  (carry_enable),
    .a   (ga_decayed),
    .b   (g1_valid ? g1 : NEG_ZERO),
    .sub (1'b0),
    .y   (ga)
  );

  tmb_fp_mul u_gb_mul (
    .clk (clk),
    .en  (carry_enable),
    .a   (d_gb),
    .b   (gb_loop),
    .y   (gb_decayed)
  );

  tmb_fp_add u_gb_sub (
    .clk (clk),
    .en  (carry_enable),
    .a   (gb_decayed),
    .b   (g2_valid ? g2 : POS_ZERO),
    .sub (1'b1),
    .y   (gb)
  );

  // --------------------------------------------------------------------------
  // Carry terms
  // --------------------------------------------------------------------------

  logic [31:0] gav;
  logic [31:0] gavb;
  logic [31:0] gbb;
  logic [31:0] xgavb;

  tmb_fp_mul u_xga_mul (
    .clk (clk),
    .en  (gr_valid[S_GA] | gr_valid[S_GA+1]),
    .a   (x_at_ga),
    .b   (ga_use),
    .y   (xga)
  );

  tmb_fp_mul #(.B_BF16(1)) u_gav_mul (
    .clk (clk),
    .en  (gr_valid[S_GA] | gr_valid[S_GA+1]),
    .a   (ga_use),
    .b   ({v_at_ga, 16'd0}),
    .y   (gav)
  );

  tmb_fp_mul u_gaa_mul (
    .clk (clk),
    .en  (gr_valid[S_GA] | gr_valid[S_GA+1]),
    .a   (ga_use),
    .b   (a_at_ga),
    .y   (gaa)
  );

  tmb_fp_add u_gavb_add (
    .clk (clk),
    .en  (gr_valid[S_GB] | gr_valid[S_GB+1]),
    .a   (gav),
    .b   (gb_use),
    .sub (1'b0),
    .y   (gavb)
  );

  tmb_fp_mul u_gbb_mul (
    .clk (clk),
    .en  (gr_valid[S_GB] | gr_valid[S_GB+1]),
    .a   (gb_use),
    .b   (b_at_gb),
    .y   (gbb)
  );

  tmb_fp_mul u_xgavb_mul (
    .clk (clk),
    .en  (gr_valid[S_H] | gr_valid[S_H+1]),
    .a   (x_at_h),
    .b   (gavb),
    .y   (xgavb)
  );

  tmb_fp_add u_gv_add (
    .clk (clk),
    .en  (gr_valid[S_H] | gr_valid[S_H+1]),
    .a   (h),
    .b   (xga_delay[S_H]),
    .sub (1'b0),
    .y   (gv)
  );

  tmb_fp_add u_sws_add (
    .clk (clk),
    .en  (gr_valid[S_H] | gr_valid[S_H+1]),
    .a   (gaa_delay[S_H]),
    .b   (gbb),
    .sub (1'b0),
    .y   (sws)
  );

  // --------------------------------------------------------------------------
  // Key gradient and BF16 results
  // --------------------------------------------------------------------------

  logic [31:0] gk;

  tmb_fp_add u_gk_add (
    .clk (clk),
    .en  (gr_valid[S_HVY] | gr_valid[S_HVY+1]),
    .a   (hvy),
    .b   (xgavb),
    .sub (1'b0),
    .y   (gk)
  );

  function automatic logic [15:0] to_bf16(input logic [31:0] value);
    logic round_up;
    round_up = value[15] & (value[16] | (|value[14:0]));
    if (value[30:23] == 8'hff) begin
      return (value[22:0] != 23'd0) ? 16'h7fc0 : value[31:16];
    end
    if (value[30:23] == 8'h00) begin
      return {value[31], 15'd0};
    end
    return value[31:16] + {15'd0, round_up};
  endfunction

  always_ff @(posedge clk) begin
    if (gr_valid[S_GK]) begin
      out_gr_data <= {to_bf16(gv_delay[S_GK]), to_bf16(gk)};
    end
  end

endmodule
