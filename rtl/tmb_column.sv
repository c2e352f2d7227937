// ============================================================================
// tmb_column.sv : stream slices and operand registers of two tiles
// ============================================================================

module tmb_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept,

  // Forward and reverse stream slices
  input  logic         fwd_tvalid,
  output logic         fwd_tready,
  input  logic [127:0] fwd_tdata,
  input  logic         fwd_tlast,
  input  logic         rev_tvalid,
  output logic         rev_tready,
  input  logic [191:0] rev_tdata,
  input  logic         rev_tlast,
  output logic [2:0]   fwd_count,
  output logic [2:0]   rev_count,

  // Token cycle from the sequencer
  input  logic         advance,
  input  logic [1:0]   tile_enable,
  input  logic [1:0]   channel,
  input  logic         slot_start,
  input  logic         rc_valid,
  input  logic         rc_chunk_first,
  input  logic         rc_pass_first,
  input  logic         rc_pass,
  input  logic         gr_valid,
  input  logic         gr_chunk_first,
  input  logic         gr_pass_first,
  input  logic         gr_pass_last,
  input  logic         gr_pass,

  // Checkpoint and parameter broadcasts
  input  logic         ckpt_word_valid,
  input  logic [3:0]   ckpt_word_index,
  input  logic [127:0] ckpt_word_data,
  input  logic         param_word_valid,
  input  logic         param_word_pass,
  input  logic [4:0]   param_word_channel,
  input  logic [63:0]  param_word_data,

  // Tile i (index 0) and tile i + 4 (index 1)
  output logic [1:0][1:0]  ctl_channel,
  output logic [1:0]       ctl_slot_start,
  output logic [1:0]       ctl_rc_valid,
  output logic [1:0]       ctl_rc_chunk_first,
  output logic [1:0]       ctl_rc_pass_first,
  output logic [1:0]       ctl_rc_pass,
  output logic [1:0]       ctl_gr_valid,
  output logic [1:0]       ctl_gr_chunk_first,
  output logic [1:0]       ctl_gr_pass_first,
  output logic [1:0]       ctl_gr_pass_last,
  output logic [1:0]       ctl_gr_pass,
  output logic [1:0][31:0] in_rc_data,
  output logic [1:0][63:0] in_rc_ckpt,
  output logic [1:0][63:0] in_param,
  output logic [1:0][47:0] in_gr_data
);

  // ==========================================================================
  // Stream slices
  // ==========================================================================

  logic [127:0] fwd_head_data [2];
  logic [191:0] rev_head_data [2];
  logic         fwd_head_last [2];
  logic         rev_head_last [2];
  logic         fwd_head_user [2];
  logic         rev_head_user [2];
  logic [1:0]   fwd_pop;
  logic [1:0]   rev_pop;

  // A token's two beats leave together after its last cycle has been read
  assign fwd_pop = (advance && rc_valid && (channel == 2'd3)) ? 2'd2 : 2'd0;
  assign rev_pop = (advance && gr_valid && (channel == 2'd3)) ? 2'd2 : 2'd0;

  tmb_stream_in #(
    .WIDTH (128),
    .DEPTH (4)
  ) u_fwd_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .accept     (accept),
    .s_tvalid   (fwd_tvalid),
    .s_tready   (fwd_tready),
    .s_tdata    (fwd_tdata),
    .s_tlast    (fwd_tlast),
    .s_tuser    (1'b0),
    .count      (fwd_count),
    .head0_data (fwd_head_data[0]),
    .head0_last (fwd_head_last[0]),
    .head0_user (fwd_head_user[0]),
    .head1_data (fwd_head_data[1]),
    .head1_last (fwd_head_last[1]),
    .head1_user (fwd_head_user[1]),
    .pop        (fwd_pop)
  );

  tmb_stream_in #(
    .WIDTH (192),
    .DEPTH (4)
  ) u_rev_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .accept     (accept),
    .s_tvalid   (rev_tvalid),
    .s_tready   (rev_tready),
    .s_tdata    (rev_tdata),
    .s_tlast    (rev_tlast),
    .s_tuser    (1'b0),
    .count      (rev_count),
    .head0_data (rev_head_data[0]),
    .head0_last (rev_head_last[0]),
    .head0_user (rev_head_user[0]),
    .head1_data (rev_head_data[1]),
    .head1_last (rev_head_last[1]),
    .head1_user (rev_head_user[1]),
    .pop        (rev_pop)
  );

  // ==========================================================================
  // Checkpoint staging and parameter sets
  // ==========================================================================

  // Beat m of a checkpoint holds channels 2m and 2m + 1 of the pass. This
  // column's tiles own beats 2i, 2i + 1 (south) and 2i + 8, 2i + 9 (north).
  logic [63:0] staging [2][4];
  logic [63:0] param_set [2][2][4];

  for (genvar t = 0; t < 2; t++) begin : g_staging
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic load;

      assign load = ckpt_word_valid && (ckpt_word_index == 4'(2 * COLUMN + 8 * t + h));

      always_ff @(posedge clk) begin
        if (load) begin
          staging[t][2 * h]     <= ckpt_word_data[63:0];
          staging[t][2 * h + 1] <= ckpt_word_data[127:64];
        end
      end
    end
  end

  // Channel c of the pass belongs to tile c / 4, which is this column's when
  // c / 4 equals i or i + 4
  for (genvar p = 0; p < 2; p++) begin : g_param_pass
    for (genvar t = 0; t < 2; t++) begin : g_param_tile
      for (genvar n = 0; n < 4; n++) begin : g_param_channel
        logic load;

        assign load = param_word_valid
                   && (param_word_pass == 1'(p))
                   && (param_word_channel == 5'(16 * t + 4 * COLUMN + n));

        always_ff @(posedge clk) begin
          if (load) begin
            param_set[p][t][n] <= param_word_data;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Tile inputs
  // ==========================================================================

  // Checkpoint and parameter words need no register of their own. The staging
  // and the sets are registers that hold until the tile has taken a chunk's
  // first token, and the channel and pass come from the control registers
  // below, so the tile pins see the word of the token cycle that they carry.
  for (genvar t = 0; t < 2; t++) begin : g_words
    assign in_rc_ckpt[t] = staging[t][ctl_channel[t]];
    assign in_param[t]   = param_set[ctl_rc_pass[t]][t][ctl_channel[t]];
  end

  // These registers move only on the edges at which the tiles advance, so the
  // tile's own input register always sees them one token cycle behind. A
  // disabled tile's registers stay stopped.
  for (genvar t = 0; t < 2; t++) begin : g_tile
    logic step;
    logic [31:0] rc_lane;
    logic [47:0] gr_lane;

    assign step    = advance && tile_enable[t];
    assign rc_lane = fwd_head_data[t][32 * channel +: 32];
    assign gr_lane = rev_head_data[t][48 * channel +: 48];

    // Control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_channel[t]        <= 2'd0;
        ctl_slot_start[t]     <= 1'b0;
        ctl_rc_valid[t]       <= 1'b0;
        ctl_rc_chunk_first[t] <= 1'b0;
        ctl_rc_pass_first[t]  <= 1'b0;
        ctl_rc_pass[t]        <= 1'b0;
        ctl_gr_valid[t]       <= 1'b0;
        ctl_gr_chunk_first[t] <= 1'b0;
        ctl_gr_pass_first[t]  <= 1'b0;
        ctl_gr_pass_last[t]   <= 1'b0;
        ctl_gr_pass[t]        <= 1'b0;
      end else if (step) begin
        ctl_channel[t]        <= channel;
        ctl_slot_start[t]     <= slot_start;
        ctl_rc_valid[t]       <= rc_valid;
        ctl_rc_chunk_first[t] <= rc_chunk_first;
        ctl_rc_pass_first[t]  <= rc_pass_first;
        ctl_rc_pass[t]        <= rc_pass;
        ctl_gr_valid[t]       <= gr_valid;
        ctl_gr_chunk_first[t] <= gr_chunk_first;
        ctl_gr_pass_first[t]  <= gr_pass_first;
        ctl_gr_pass_last[t]   <= gr_pass_last;
        ctl_gr_pass[t]        <= gr_pass;
      end
    end

    // Operands
    always_ff @(posedge clk) begin
      if (step && rc_valid) begin
        in_rc_data[t] <= rc_lane;
      end
    end

    always_ff @(posedge clk) begin
      if (step && gr_valid) begin
        in_gr_data[t] <= gr_lane;
      end
    end
  end

endmodule
