// ============================================================================
// tmb_param_accum.sv : bonus and decay gradient accumulators
// ============================================================================

module tmb_param_accum
  import tmb_pkg::*;
(
  input  logic                         clk,

  input  logic [TILE_PAR_LATENCY:0]    gr_valid,
  input  logic [TILE_PAR_LATENCY:0]    gr_first,
  input  logic [TILE_PAR_LATENCY:0]    gr_last,
  input  logic [TILE_PAR_LATENCY:0]    gr_pass,
  input  logic [1:0]                   channel,
  input  logic                         accum_enable,
  input  logic [1:0][3:0][63:0]        param_sets,

  input  logic [31:0]                  hvy,
  input  logic [31:0]                  sws,

  output logic [63:0]                  out_par_data
);

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  localparam int S_IN    = TILE_GRAD_LATENCY - 3;
  localparam int S_FINAL = S_IN + 4;
  localparam int S_GW    = S_FINAL + 2;

  localparam logic [31:0] POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;

  if (GR_PASS_GAP_TOKENS < 1) begin : g_gap_check
    $error("tmb_param_accum: the accumulator clear needs a gap token between passes");
  end

  if (S_GW + 1 != TILE_PAR_LATENCY) begin : g_latency_check
    $error("tmb_param_accum: output stage %0d differs from TILE_PAR_LATENCY", S_GW + 1);
  end

  logic [TILE_PAR_LATENCY:0] closing;

  assign closing = gr_valid & gr_last;

  // --------------------------------------------------------------------------
  // Accumulator loops
  // --------------------------------------------------------------------------

  // An add and two registers make four stages, one per channel. The loops
  // run from two stages ahead of a pass's first token until its last token
  // has left them. The start of a pass clears the first register after the
  // add, not the add's input, to keep the clear off the add's path. The
  // value so cleared belongs to the gap token after the previous pass.
  logic        clear;
  logic        in_valid;
  logic [31:0] gu_sum;
  logic [31:0] sw_sum;
  logic [31:0] gu_loop [S_FINAL:S_IN+3];
  logic [31:0] sw_loop [S_FINAL:S_IN+3];

  assign clear = gr_valid[S_IN-2] & gr_first[S_IN-2];

  always_ff @(posedge clk) begin
    in_valid <= gr_valid[S_IN-1];
  end

  tmb_fp_add u_gu_add (
    .clk (clk),
    .en  (accum_enable),
    .a   (gu_loop[S_FINAL]),
    .b   (in_valid ? hvy : NEG_ZERO),
    .sub (1'b0),
    .y   (gu_sum)
  );

  tmb_fp_add u_sw_add (
    .clk (clk),
    .en  (accum_enable),
    .a   (sw_loop[S_FINAL]),
    .b   (in_valid ? sws : NEG_ZERO),
    .sub (1'b0),
    .y   (sw_sum)
  );

  always_ff @(posedge clk) begin
    if (accum_enable) begin
      gu_loop[S_IN+3] <= clear ? POS_ZERO : gu_sum;
      sw_loop[S_IN+3] <= clear ? POS_ZERO : sw_sum;
      gu_loop[S_FINAL] <= gu_loop[S_IN+3];
      sw_loop[S_FINAL] <= sw_loop[S_IN+3];
    end
  end

  // --------------------------------------------------------------------------
  // Decay gradient
  // --------------------------------------------------------------------------

  logic [31:0] d;
  logic [31:0] gw;
  logic [31:0] gu_delay [S_GW:S_FINAL+1];

  always_ff @(posedge clk) begin
    if (closing[S_FINAL-1]) begin
      d <= param_sets[gr_pass[S_FINAL-1]][channel - 2'(S_FINAL - 1)][31:0];
    end
  end

  tmb_fp_mul u_gw_mul (
    .clk (clk),
    .en  (closing[S_FINAL] | closing[S_FINAL+1]),
    .a   (d),
    .b   (sw_loop[S_FINAL]),
    .y   (gw)
  );

  always_ff @(posedge clk) begin
    if (closing[S_FINAL]) begin
      gu_delay[S_FINAL+1] <= gu_loop[S_FINAL];
    end
    for (int s = S_FINAL + 1; s < S_GW; s++) begin
      if (closing[s]) begin
        gu_delay[s+1] <= gu_delay[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closing[S_GW]) begin
      out_par_data <= {gu_delay[S_GW], gw};
    end
  end

endmodule
