// ============================================================================
// tmb_tile.sv : logic-only tile, lanes and tile control
// ============================================================================

module tmb_tile
  import tmb_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  output logic [TILE_CHAINS-1:0]   scan_out,

  input  logic [1:0]               ctl_channel,
  input  logic                     ctl_slot_start,
  input  logic                     ctl_rc_valid,
  input  logic                     ctl_rc_chunk_first,
  input  logic                     ctl_rc_pass_first,
  input  logic                     ctl_rc_pass,
  input  logic                     ctl_gr_valid,
  input  logic                     ctl_gr_chunk_first,
  input  logic                     ctl_gr_pass_first,
  input  logic                     ctl_gr_pass_last,
  input  logic                     ctl_gr_pass,

  input  logic [32*LANES-1:0]      in_rc_data,
  input  logic [64*LANES-1:0]      in_rc_ckpt,
  input  logic [64*LANES-1:0]      in_param,
  input  logic [48*LANES-1:0]      in_gr_data,

  output logic                     out_gr_valid,
  output logic [32*LANES-1:0]      out_gr_data,
  output logic                     out_par_valid,
  output logic [64*LANES-1:0]      out_par_data,

  output logic                     bank0_ce,
  output logic                     bank0_we,
  output logic [7:0]               bank0_addr,
  output logic [63:0]              bank0_wdata,
  input  logic [63:0]              bank0_rdata,
  output logic                     bank1_ce,
  output logic                     bank1_we,
  output logic [7:0]               bank1_addr,
  output logic [63:0]              bank1_wdata,
  input  logic [63:0]              bank1_rdata
);

  // A bank word holds {b, a} of one channel, so a second lane would need
  // 128-bit banks.
  if (LANES != 1) begin : g_lanes_check
    $error("tmb_tile: the 64-bit bank words hold exactly one lane, LANES must be 1");
  end

  localparam int READ_STAGE = FP_EXP_LATENCY + 3;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic                 rst_n;
  logic [1:0]           channel;
  logic                 slot_start;
  logic                 rc_valid;
  logic                 rc_chunk_first;
  logic                 rc_pass_first;
  logic                 rc_pass;
  logic                 gr_valid;
  logic                 gr_chunk_first;
  logic                 gr_pass_first;
  logic                 gr_pass_last;
  logic                 gr_pass;
  logic [32*LANES-1:0]  rc_data;
  logic [64*LANES-1:0]  rc_ckpt;
  logic [64*LANES-1:0]  param;
  logic [48*LANES-1:0]  gr_data;

  always_ff @(posedge core_clk) begin
    rst_n          <= core_rst_n;
    channel        <= ctl_channel;
    slot_start     <= ctl_slot_start;
    rc_valid       <= ctl_rc_valid;
    rc_chunk_first <= ctl_rc_chunk_first;
    rc_pass_first  <= ctl_rc_pass_first;
    rc_pass        <= ctl_rc_pass;
    gr_valid       <= ctl_gr_valid;
    gr_chunk_first <= ctl_gr_chunk_first;
    gr_pass_first  <= ctl_gr_pass_first;
    gr_pass_last   <= ctl_gr_pass_last;
    gr_pass        <= ctl_gr_pass;
    rc_data        <= in_rc_data;
    rc_ckpt        <= in_rc_ckpt;
    param          <= in_param;
    gr_data        <= in_gr_data;
  end

  // --------------------------------------------------------------------------
  // Tile control
  // --------------------------------------------------------------------------

  logic [LANES-1:0][1:0][3:0][63:0] param_sets;
  logic [FP_EXP_LATENCY+3:0]        rc_valid_pipe;
  logic [FP_EXP_LATENCY+3:0]        rc_first_pipe;
  logic [FP_EXP_LATENCY+3:0]        rc_pass_pipe;
  logic [TILE_PAR_LATENCY:0]        gr_valid_pipe;
  logic [TILE_PAR_LATENCY:0]        gr_first_pipe;
  logic [TILE_PAR_LATENCY:0]        gr_last_pipe;
  logic [TILE_PAR_LATENCY:0]        gr_pass_pipe;
  logic                             state_enable;
  logic                             carry_enable;
  logic                             accum_enable;
  logic                             read_bank1;

  tmb_tile_ctrl #(.LANES(LANES)) u_ctrl (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .channel        (channel),
    .slot_start     (slot_start),
    .rc_valid       (rc_valid),
    .rc_chunk_first (rc_chunk_first),
    .rc_pass_first  (rc_pass_first),
    .rc_pass        (rc_pass),
    .gr_valid       (gr_valid),
    .gr_chunk_first (gr_chunk_first),
    .gr_pass_first  (gr_pass_first),
    .gr_pass_last   (gr_pass_last),
    .gr_pass        (gr_pass),
    .param          (param),
    .param_sets     (param_sets),
    .rc_valid_pipe  (rc_valid_pipe),
    .rc_first_pipe  (rc_first_pipe),
    .rc_pass_pipe   (rc_pass_pipe),
    .gr_valid_pipe  (gr_valid_pipe),
    .gr_first_pipe  (gr_first_pipe),
    .gr_last_pipe   (gr_last_pipe),
    .gr_pass_pipe   (gr_pass_pipe),
    .state_enable   (state_enable),
    .carry_enable   (carry_enable),
    .accum_enable   (accum_enable),
    .out_gr_valid   (out_gr_valid),
    .out_par_valid  (out_par_valid),
    .bank0_ce       (bank0_ce),
    .bank0_we       (bank0_we),
    .bank0_addr     (bank0_addr),
    .bank1_ce       (bank1_ce),
    .bank1_we       (bank1_we),
    .bank1_addr     (bank1_addr),
    .read_bank1     (read_bank1)
  );

  // --------------------------------------------------------------------------
  // Bank read register
  // --------------------------------------------------------------------------

  logic [63:0] bank_rdata;

  always_ff @(posedge core_clk) begin
    if (gr_valid_pipe[READ_STAGE-1]) begin
      bank_rdata <= read_bank1 ? bank1_rdata : bank0_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][63:0] bank_wdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tmb_lane u_lane (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .channel      (channel),
      .rc_valid     (rc_valid_pipe),
      .rc_first     (rc_first_pipe),
      .rc_pass      (rc_pass_pipe),
      .gr_valid     (gr_valid_pipe),
      .gr_first     (gr_first_pipe),
      .gr_last      (gr_last_pipe),
      .gr_pass      (gr_pass_pipe),
      .state_enable (state_enable),
      .carry_enable (carry_enable),
      .accum_enable (accum_enable),
      .param_sets   (param_sets[lane]),
      .rc_data      (rc_data[32*lane +: 32]),
      .rc_ckpt      (rc_ckpt[64*lane +: 64]),
      .gr_data      (gr_data[48*lane +: 48]),
      .bank_rdata   (bank_rdata),
      .bank_wdata   (bank_wdata[lane]),
      .out_gr_data  (out_gr_data[32*lane +: 32]),
      .out_par_data (out_par_data[64*lane +: 64])
    );
  end

  assign bank0_wdata = bank_wdata[0];
  assign bank1_wdata = bank_wdata[0];

endmodule
