// ============================================================================
// tmb_tile_ctrl.sv : token pipelines, bank ports and parameter sets
// ============================================================================

module tmb_tile_ctrl
  import tmb_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [1:0]                           channel,
  input  logic                                 slot_start,
  input  logic                                 rc_valid,
  input  logic                                 rc_chunk_first,
  input  logic                                 rc_pass_first,
  input  logic                                 rc_pass,
  input  logic                                 gr_valid,
  input  logic                                 gr_chunk_first,
  input  logic                                 gr_pass_first,
  input  logic                                 gr_pass_last,
  input  logic                                 gr_pass,
  input  logic [64*LANES-1:0]                  param,

  output logic [LANES-1:0][1:0][3:0][63:0]     param_sets,

  output logic [FP_EXP_LATENCY+3:0]            rc_valid_pipe,
  output logic [FP_EXP_LATENCY+3:0]            rc_first_pipe,
  output logic [FP_EXP_LATENCY+3:0]            rc_pass_pipe,
  output logic [TILE_PAR_LATENCY:0]            gr_valid_pipe,
  output logic [TILE_PAR_LATENCY:0]            gr_first_pipe,
  output logic [TILE_PAR_LATENCY:0]            gr_last_pipe,
  output logic [TILE_PAR_LATENCY:0]            gr_pass_pipe,

  output logic                                 state_enable,
  output logic                                 carry_enable,
  output logic                                 accum_enable,

  output logic                                 out_gr_valid,
  output logic                                 out_par_valid,

  output logic                                 bank0_ce,
  output logic                                 bank0_we,
  output logic [7:0]                           bank0_addr,
  output logic                                 bank1_ce,
  output logic                                 bank1_we,
  output logic [7:0]                           bank1_addr,
  output logic                                 read_bank1
);

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  localparam int RC_DEPTH   = FP_EXP_LATENCY + 3;
  localparam int GR_DEPTH   = TILE_PAR_LATENCY;
  localparam int BANK_STAGE = FP_EXP_LATENCY + 1;

  logic [1:0] channel_at [GR_DEPTH:0];

  for (genvar s = 0; s <= GR_DEPTH; s++) begin : g_channel
    assign channel_at[s] = channel - 2'(s);
  end

  // --------------------------------------------------------------------------
  // Recompute token pipeline
  // --------------------------------------------------------------------------

  logic [5:0] rc_next;
  logic [5:0] rc_index;
  logic [5:0] rc_index_pipe [BANK_STAGE-1:1];

  assign rc_index = rc_chunk_first ? 6'd0 : rc_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_next <= 6'd0;
    end else if (rc_valid && channel == 2'd3) begin
      rc_next <= rc_index + 6'd1;
    end
  end

  logic [RC_DEPTH:1] rc_valid_q;
  logic [RC_DEPTH:1] rc_first_q;
  logic [RC_DEPTH:1] rc_last_q;
  logic [RC_DEPTH:0] rc_last_pipe;
  logic [RC_DEPTH:1] rc_pass_q;

  assign rc_valid_pipe = {rc_valid_q, rc_valid & rst_n};
  assign rc_first_pipe = {rc_first_q, rc_chunk_first};
  assign rc_last_pipe  = {rc_last_q, rc_index == 6'd63};
  assign rc_pass_pipe  = {rc_pass_q, rc_pass};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid_q <= '0;
    end else begin
      rc_valid_q <= rc_valid_pipe[RC_DEPTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    rc_first_q <= rc_first_pipe[RC_DEPTH-1:0];
    rc_last_q  <= rc_last_pipe[RC_DEPTH-1:0];
    rc_pass_q  <= rc_pass_pipe[RC_DEPTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (rc_valid_pipe[0]) begin
      rc_index_pipe[1] <= rc_index;
    end
    for (int s = 1; s < BANK_STAGE - 1; s++) begin
      if (rc_valid_pipe[s]) begin
        rc_index_pipe[s+1] <= rc_index_pipe[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gradient token pipeline
  // --------------------------------------------------------------------------

  logic [5:0] gr_next;
  logic [5:0] gr_index;
  logic [5:0] gr_index_pipe [BANK_STAGE-1:1];

  assign gr_index = gr_chunk_first ? 6'd63 : gr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_next <= 6'd63;
    end else if (gr_valid && channel == 2'd3) begin
      gr_next <= gr_index - 6'd1;
    end
  end

  logic [GR_DEPTH:1] gr_valid_q;
  logic [GR_DEPTH:1] gr_first_q;
  logic [GR_DEPTH:1] gr_last_q;
  logic [GR_DEPTH:1] gr_pass_q;

  assign gr_valid_pipe = {gr_valid_q, gr_valid & rst_n};
  assign gr_first_pipe = {gr_first_q, gr_pass_first};
  assign gr_last_pipe  = {gr_last_q, gr_pass_last};
  assign gr_pass_pipe  = {gr_pass_q, gr_pass};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_valid_q <= '0;
    end else begin
      gr_valid_q <= gr_valid_pipe[GR_DEPTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    gr_first_q <= gr_first_pipe[GR_DEPTH-1:0];
    gr_last_q  <= gr_last_pipe[GR_DEPTH-1:0];
    gr_pass_q  <= gr_pass_pipe[GR_DEPTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (gr_valid_pipe[0]) begin
      gr_index_pipe[1] <= gr_index;
    end
    for (int s = 1; s < BANK_STAGE - 1; s++) begin
      if (gr_valid_pipe[s]) begin
        gr_index_pipe[s+1] <= gr_index_pipe[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loop enables
  // --------------------------------------------------------------------------

  // A loop runs from the first token of its chunk or pass until the last
  // token's channel 3 has reached the loop register, and holds otherwise.
  // Its values are reloaded at the next first token, so the channel order
  // inside a stopped loop does not matter.
  localparam int STATE_STAGE = FP_EXP_LATENCY;
  localparam int CARRY_STAGE = FP_EXP_LATENCY + FP_RECIP_LATENCY + 5;
  localparam int ACCUM_STAGE = TILE_GRAD_LATENCY - 3;

  logic state_open;
  logic carry_open;
  logic accum_open;
  logic state_start;
  logic carry_start;
  logic accum_start;
  logic state_stop;
  logic carry_stop;
  logic accum_stop;

  assign state_start = rc_valid_pipe[STATE_STAGE] & rc_first_pipe[STATE_STAGE];
  assign carry_start = gr_valid_pipe[CARRY_STAGE] & gr_first_pipe[CARRY_STAGE];
  assign accum_start = gr_valid_pipe[ACCUM_STAGE-2] & gr_first_pipe[ACCUM_STAGE-2];

  assign state_stop = rc_valid_pipe[STATE_STAGE+3] & rc_last_pipe[STATE_STAGE+3]
                    & channel_at[STATE_STAGE+3] == 2'd3;
  assign carry_stop = gr_valid_pipe[CARRY_STAGE+5] & gr_last_pipe[CARRY_STAGE+5]
                    & channel_at[CARRY_STAGE+5] == 2'd3;
  assign accum_stop = gr_valid_pipe[ACCUM_STAGE+3] & gr_last_pipe[ACCUM_STAGE+3]
                    & channel_at[ACCUM_STAGE+3] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_open <= 1'b0;
      carry_open <= 1'b0;
      accum_open <= 1'b0;
    end else begin
      state_open <= state_start | (state_open & ~state_stop);
      carry_open <= carry_start | (carry_open & ~carry_stop);
      accum_open <= accum_start | (accum_open & ~accum_stop);
    end
  end

  assign state_enable = state_open | state_start;
  assign carry_enable = carry_open | carry_start;
  assign accum_enable = accum_open | accum_start;

  // --------------------------------------------------------------------------
  // Result valids
  // --------------------------------------------------------------------------

  assign out_gr_valid = gr_valid_pipe[TILE_GRAD_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_par_valid <= 1'b0;
    end else begin
      out_par_valid <= gr_valid_pipe[TILE_PAR_LATENCY-1] & gr_last_pipe[TILE_PAR_LATENCY-1];
    end
  end

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------

  // W toggles on the n = 0 cycle of a slot's first token and travels with
  // the tokens, so that the write bank and the read bank swap together at
  // the bank stage.
  logic [BANK_STAGE+1:1] write_bank1_q;
  logic [BANK_STAGE+1:0] write_bank1_pipe;

  assign write_bank1_pipe = {write_bank1_q, write_bank1_q[1] ^ (slot_start & channel == 2'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank1_q <= '0;
    end else begin
      write_bank1_q <= write_bank1_pipe[BANK_STAGE:0];
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  logic       bank_write;
  logic       bank_read;
  logic       write_bank1;
  logic [7:0] write_addr;
  logic [7:0] read_addr;

  assign bank_write  = rc_valid_pipe[BANK_STAGE-1];
  assign bank_read   = gr_valid_pipe[BANK_STAGE-1];
  assign write_bank1 = write_bank1_pipe[BANK_STAGE-1];
  assign write_addr  = {rc_index_pipe[BANK_STAGE-1], channel_at[BANK_STAGE-1]};
  assign read_addr   = {gr_index_pipe[BANK_STAGE-1], channel_at[BANK_STAGE-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank0_ce <= 1'b0;
      bank0_we <= 1'b0;
      bank1_ce <= 1'b0;
      bank1_we <= 1'b0;
    end else begin
      bank0_ce <= (bank_write & ~write_bank1) | (bank_read & write_bank1);
      bank0_we <= bank_write & ~write_bank1;
      bank1_ce <= (bank_write & write_bank1) | (bank_read & ~write_bank1);
      bank1_we <= bank_write & write_bank1;
    end
  end

  always_ff @(posedge clk) begin
    if ((bank_write & ~write_bank1) | (bank_read & write_bank1)) begin
      bank0_addr <= write_bank1 ? read_addr : write_addr;
    end
    if ((bank_write & write_bank1) | (bank_read & ~write_bank1)) begin
      bank1_addr <= write_bank1 ? write_addr : read_addr;
    end
  end

  assign read_bank1 = ~write_bank1_pipe[BANK_STAGE+1];

  // --------------------------------------------------------------------------
  // Parameter sets
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int n = 0; n < 4; n++) begin
          if (rc_valid_pipe[0] && rc_pass_first && rc_pass == pass[0] && channel == n[1:0]) begin
            param_sets[lane][pass][n] <= param[64*lane +: 64];
          end
        end
      end
    end
  end

endmodule
