// ============================================================================
// tmb_lane.sv : recompute, gradient and accumulators of four channels
// ============================================================================

module tmb_lane
  import tmb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [1:0]                   channel,
  input  logic [FP_EXP_LATENCY+3:0]    rc_valid,
  input  logic [FP_EXP_LATENCY+3:0]    rc_first,
  input  logic [FP_EXP_LATENCY+3:0]    rc_pass,
  input  logic [TILE_PAR_LATENCY:0]    gr_valid,
  input  logic [TILE_PAR_LATENCY:0]    gr_first,
  input  logic [TILE_PAR_LATENCY:0]    gr_last,
  input  logic [TILE_PAR_LATENCY:0]    gr_pass,
  input  logic                         state_enable,
  input  logic                         carry_enable,
  input  logic                         accum_enable,
  input  logic [1:0][3:0][63:0]        param_sets,

  input  logic [31:0]                  rc_data,
  input  logic [63:0]                  rc_ckpt,
  input  logic [47:0]                  gr_data,
  input  logic [63:0]                  bank_rdata,

  output logic [63:0]                  bank_wdata,
  output logic [31:0]                  out_gr_data,
  output logic [63:0]                  out_par_data
);

  logic [31:0] hvy;
  logic [31:0] sws;

  tmb_recompute u_recompute (
    .clk          (clk),
    .rc_valid     (rc_valid),
    .rc_first     (rc_first),
    .rc_pass      (rc_pass),
    .channel      (channel),
    .state_enable (state_enable),
    .param_sets   (param_sets),
    .rc_data      (rc_data),
    .rc_ckpt      (rc_ckpt),
    .bank_wdata   (bank_wdata)
  );

  tmb_gradient u_gradient (
    .clk          (clk),
    .rst_n        (rst_n),
    .gr_valid     (gr_valid),
    .gr_first     (gr_first),
    .gr_pass      (gr_pass),
    .channel      (channel),
    .carry_enable (carry_enable),
    .param_sets   (param_sets),
    .gr_data      (gr_data),
    .bank_data    (bank_rdata),
    .hvy          (hvy),
    .sws          (sws),
    .out_gr_data  (out_gr_data)
  );

  tmb_param_accum u_param_accum (
    .clk          (clk),
    .gr_valid     (gr_valid),
    .gr_first     (gr_first),
    .gr_last      (gr_last),
    .gr_pass      (gr_pass),
    .channel      (channel),
    .accum_enable (accum_enable),
    .param_sets   (param_sets),
    .hvy          (hvy),
    .sws          (sws),
    .out_par_data (out_par_data)
  );

endmodule
