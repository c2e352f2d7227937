// ============================================================================
// tmb_recompute.sv : forward state loops and bank write data
// ============================================================================

module tmb_recompute
  import tmb_pkg::*;
(
  input  logic                         clk,

  input  logic [FP_EXP_LATENCY+3:0]    rc_valid,
  input  logic [FP_EXP_LATENCY+3:0]    rc_first,
  input  logic [FP_EXP_LATENCY+3:0]    rc_pass,
  input  logic [1:0]                   channel,
  input  logic                         state_enable,
  input  logic [1:0][3:0][63:0]        param_sets,

  input  logic [31:0]                  rc_data,
  input  logic [63:0]                  rc_ckpt,

  output logic [63:0]                  bank_wdata
);

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  localparam int S_X   = FP_EXP_LATENCY;
  localparam int S_ADD = S_X + 2;

  localparam logic [31:0] ONE      = 32'h3f80_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;

  if (FP_MUL_LATENCY != 2 || FP_ADD_LATENCY != 2) begin : g_loop_check
    $error("tmb_recompute: the state loops need a 2-stage multiply and a 2-stage add");
  end

  logic [1:0] channel_before_x;

  assign channel_before_x = channel - 2'(S_X - 1);

  // --------------------------------------------------------------------------
  // Operand delays
  // --------------------------------------------------------------------------

  logic [31:0] x;
  logic [15:0] v_delay    [S_X:1];
  logic [63:0] ckpt_delay [S_X:1];
  logic [31:0] x_delay    [S_ADD:S_X+1];
  logic [31:0] d;

  always_ff @(posedge clk) begin
    if (rc_valid[0]) begin
      v_delay[1] <= rc_data[31:16];
    end
    for (int s = 1; s < S_X; s++) begin
      if (rc_valid[s]) begin
        v_delay[s+1] <= v_delay[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rc_valid[0] && rc_first[0]) begin
      ckpt_delay[1] <= rc_ckpt;
    end
    for (int s = 1; s < S_X; s++) begin
      if (rc_valid[s] && rc_first[s]) begin
        ckpt_delay[s+1] <= ckpt_delay[s];
      end
    end
  end

  // The operands that enter a loop are set to 1.0 and -0.0 a stage early,
  // so that no select sits in front of the loop operators.
  always_ff @(posedge clk) begin
    if (rc_valid[S_X]) begin
      x_delay[S_X+1] <= x;
    end
    for (int s = S_X + 1; s < S_ADD - 1; s++) begin
      if (rc_valid[s]) begin
        x_delay[s+1] <= x_delay[s];
      end
    end
    if (rc_valid[S_ADD-1] || rc_valid[S_ADD]) begin
      x_delay[S_ADD] <= rc_valid[S_ADD-1] ? x_delay[S_ADD-1] : NEG_ZERO;
    end
  end

  always_ff @(posedge clk) begin
    if (rc_valid[S_X-1] || rc_valid[S_X]) begin
      d <= rc_valid[S_X-1] ? param_sets[rc_pass[S_X-1]][channel_before_x][31:0] : ONE;
    end
  end

  // --------------------------------------------------------------------------
  // Key exponential and weighted value
  // --------------------------------------------------------------------------

  logic [31:0] xv;

  tmb_fp_exp #(.A_BF16(1)) u_exp (
    .clk (clk),
    .en  (|rc_valid[S_X-1:0]),
    .a   ({rc_data[15:0], 16'd0}),
    .y   (x)
  );

  tmb_fp_mul #(.B_BF16(1)) u_xv_mul (
    .clk (clk),
    .en  (rc_valid[S_X] | rc_valid[S_X+1]),
    .a   (x),
    .b   ({v_delay[S_X], 16'd0}),
    .y   (xv)
  );

  // --------------------------------------------------------------------------
  // State loops
  // --------------------------------------------------------------------------

  // A chunk's first token takes its checkpoint in place of the loop value.
  // A bubble multiplies by 1.0 and adds -0.0, which leaves the state as it is.
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] a_use;
  logic [31:0] b_use;
  logic [31:0] a_decayed;
  logic [31:0] b_decayed;
  logic        load;
  logic        xv_valid;

  // Selects in front of the loop operators come straight from registers of
  // their own, because the valid bits also fan out to every stage enable.
  always_ff @(posedge clk) begin
    load     <= rc_valid[S_X-1] & rc_first[S_X-1];
    xv_valid <= rc_valid[S_ADD-1];
  end

  assign a_use = load ? ckpt_delay[S_X][31:0] : a;
  assign b_use = load ? ckpt_delay[S_X][63:32] : b;

  tmb_fp_mul u_a_mul (
    .clk (clk),
    .en  (state_enable),
    .a   (d),
    .b   (a_use),
    .y   (a_decayed)
  );

  tmb_fp_add u_a_add (
    .clk (clk),
    .en  (state_enable),
    .a   (a_decayed),
    .b   (xv_valid ? xv : NEG_ZERO),
    .sub (1'b0),
    .y   (a)
  );

  tmb_fp_mul u_b_mul (
    .clk (clk),
    .en  (state_enable),
    .a   (d),
    .b   (b_use),
    .y   (b_decayed)
  );

  tmb_fp_add u_b_add (
    .clk (clk),
    .en  (state_enable),
    .a   (b_decayed),
    .b   (x_delay[S_ADD]),
    .sub (1'b0),
    .y   (b)
  );

  // --------------------------------------------------------------------------
  // Bank write data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rc_valid[S_X]) begin
      bank_wdata <= {b_use, a_use};
    end
  end

endmodule
