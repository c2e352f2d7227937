// ============================================================================
// tmb_sequencer.sv : slots, passes, sequences and the advance decision
// ============================================================================

module tmb_sequencer
  import tmb_pkg::*;
#(
  parameter int OUT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Configuration and status
  input  logic [7:0]  cfg_tile_enable,
  input  logic        bist_request,
  input  logic        bist_busy,
  output logic        hold,
  output logic        accept,
  output logic        engine_busy,
  output logic        seq_done,
  output logic [31:0] seq_count,
  output logic        tlast_error,
  output logic [2:0]  tlast_flags,
  output logic [11:0] tlast_beat,

  // Input streams
  input  logic [2:0]  fwd_count,
  input  logic [2:0]  rev_count,
  input  logic        fwd_beat,
  input  logic        fwd_last,
  input  logic        rev_beat,
  input  logic        rev_last,
  input  logic        ckpt_tlast_error,
  input  logic [9:0]  ckpt_beat,

  // Checkpoint store
  input  logic        staging_full,
  input  logic [1:0]  param_full,
  output logic        staging_taken,
  output logic [1:0]  param_taken,

  // Output side
  input  logic [3:0]  out_count,
  input  logic        out_busy,
  input  logic        out_last_sent,
  output logic        cap_gr_valid,
  output logic [1:0]  cap_gr_channel,
  output logic        cap_par_valid,
  output logic [1:0]  cap_par_beat,
  output logic        expect_gr_valid,
  output logic        expect_par_valid,
  output logic        results_fresh,

  // Advance, two cycles ahead of the tile edge
  output logic        advance_early,
  output logic [7:0]  seq_tile_enable,

  // Token cycle to the columns, one cycle ahead of the tile edge
  output logic        col_advance,
  output logic [1:0]  col_channel,
  output logic        col_slot_start,
  output logic        col_rc_valid,
  output logic        col_rc_chunk_first,
  output logic        col_rc_pass_first,
  output logic        col_rc_pass,
  output logic        col_gr_valid,
  output logic        col_gr_chunk_first,
  output logic        col_gr_pass_first,
  output logic        col_gr_pass_last,
  output logic        col_gr_pass
);

  // ==========================================================================
  // Output timing
  // ==========================================================================

  // Shadow stage 0 mirrors the column register and stage 1 the tile's input
  // register, so a tile output matches stage 1 + latency.
  localparam int GR_TAP  = 1 + TILE_GRAD_LATENCY;
  localparam int PAR_TAP = 1 + TILE_PAR_LATENCY;

  // Groups between a token's group and the groups whose edges write its
  // beats (with its last channel) and its parameter beats
  localparam int TOKEN_LAST     = (3 + GR_TAP) / 4;
  localparam int PAR_GROUPS [4] = '{(0 + PAR_TAP) / 4,
                                    (1 + PAR_TAP) / 4,
                                    (2 + PAR_TAP) / 4,
                                    (3 + PAR_TAP) / 4};
  localparam int HISTORY        = (PAR_GROUPS[3] > TOKEN_LAST) ? PAR_GROUPS[3] : TOKEN_LAST;
  localparam int GAP_END        = 64 + GR_PASS_GAP_TOKENS;

  // Most beats that one group can reserve. Only one pass's last token lies in
  // the history at a time, and a group that reserves parameter beats of the
  // group k back can also reserve a token unless that token would fall into
  // the gap after the last one.
  function automatic int max_group_beats();
    int most;
    int beats;
    most = 2;
    for (int k = 1; k <= HISTORY; k++) begin
      beats = 0;
      for (int b = 0; b < 4; b++) begin
        if (PAR_GROUPS[b] == k) begin
          beats = beats + 1;
        end
      end
      if ((k <= TOKEN_LAST) || (k > TOKEN_LAST + GR_PASS_GAP_TOKENS)) begin
        beats = beats + 2;
      end
      if (beats > most) begin
        most = beats;
      end
    end
    return most;
  endfunction

  localparam int MAX_GROUP_BEATS = max_group_beats();

  if (MAX_GROUP_BEATS > OUT_DEPTH) begin : g_depth_check
    $error("tmb_sequencer: one group can reserve %0d beats, more than the output buffer holds", MAX_GROUP_BEATS);
  end

  if (GR_PASS_GAP_TOKENS < 1) begin : g_gap_check
    $error("tmb_sequencer: parameter beats need at least one gap token between passes");
  end

  // ==========================================================================
  // Reset hold
  // ==========================================================================

  // Gates stay open and inputs closed for four edges after release, so every
  // tile takes its own registered reset release on an open edge.
  logic [3:0] hold_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_shift <= 4'b1111;
    end else begin
      hold_shift <= {hold_shift[2:0], 1'b0};
    end
  end

  assign hold = hold_shift[3];

  // ==========================================================================
  // Input TLAST checks
  // ==========================================================================

  // A pass is 32 chunks of 64 tokens, two beats each
  logic [11:0] fwd_position;
  logic [11:0] rev_position;
  logic        fwd_error;
  logic        rev_error;

  assign fwd_error = fwd_beat && (fwd_last != (fwd_position == 12'd4095));
  assign rev_error = rev_beat && (rev_last != (rev_position == 12'd4095));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_position <= 12'd0;
      rev_position <= 12'd0;
      tlast_error  <= 1'b0;
    end else begin
      if (fwd_beat) begin
        fwd_position <= fwd_position + 12'd1;
      end
      if (rev_beat) begin
        rev_position <= rev_position + 12'd1;
      end
      if (fwd_error || rev_error || ckpt_tlast_error) begin
        tlast_error <= 1'b1;
      end
    end
  end

  // A BIST start is granted only with nothing held, so no beat may be taken
  // while it is being decided
  logic accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= !hold && !bist_busy && !bist_request && !tlast_error;
    end
  end

  assign accept = accept_q && !bist_request;

  // A beat in a slice's edge register reaches the head before the group that
  // is decided now reads it, so it counts as present
  logic       fwd_edge;
  logic       rev_edge;
  logic [2:0] fwd_present;
  logic [2:0] rev_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_edge <= 1'b0;
      rev_edge <= 1'b0;
    end else begin
      fwd_edge <= fwd_beat;
      rev_edge <= rev_beat;
    end
  end

  assign fwd_present = fwd_count + {2'b00, fwd_edge};
  assign rev_present = rev_count + {2'b00, rev_edge};

  // ==========================================================================
  // TLAST error record
  // ==========================================================================

  // Judged from registers one cycle after the transfer, so that the stream
  // handshakes gain no load. The checkpoint store flags its error at the
  // transfer's edge, so all three streams line up on the transfer's cycle.
  // Each position has already moved past the offending beat, and the
  // checkpoint count has wrapped to 0 after beat 527.
  logic        fwd_last_q;
  logic        rev_last_q;
  logic        fwd_offend;
  logic        rev_offend;
  logic        record_capture;
  logic        record_enable;
  logic        record_clk;
  logic [11:0] ckpt_record_beat;
  logic [11:0] record_beat;

  always_ff @(posedge clk) begin
    fwd_last_q <= fwd_last;
    rev_last_q <= rev_last;
  end

  assign fwd_offend       = fwd_edge && (fwd_last_q != (fwd_position == 12'd0));
  assign rev_offend       = rev_edge && (rev_last_q != (rev_position == 12'd0));
  assign record_capture   = (tlast_flags == 3'd0) && (fwd_offend || rev_offend || ckpt_tlast_error);
  assign ckpt_record_beat = (ckpt_beat == 10'd0) ? 12'd527 : {2'd0, ckpt_beat - 10'd1};

  always_comb begin
    if (fwd_offend) begin
      record_beat = fwd_position - 12'd1;
    end else if (rev_offend) begin
      record_beat = rev_position - 12'd1;
    end else begin
      record_beat = ckpt_record_beat;
    end
  end

  // The record's own gate, because no other gate opens on a reset or the capture
  assign record_enable = !rst_n || record_capture;

  tmb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      tlast_flags <= 3'd0;
      tlast_beat  <= 12'd0;
    end else begin
      tlast_flags <= {ckpt_tlast_error, rev_offend, fwd_offend};
      tlast_beat  <= record_beat;
    end
  end

  // ==========================================================================
  // Job state
  // ==========================================================================

  logic       slot_active;
  logic       slot_first;
  logic       rc_active;
  logic       rc_pass;
  logic [4:0] rc_chunk;
  logic [6:0] rc_count;
  logic       gr_active;
  logic       gr_pass;
  logic [4:0] gr_chunk;
  logic [6:0] gr_count;
  logic [6:0] gr_end;
  logic       next_rc_pass;
  logic [4:0] next_rc_chunk;
  logic       pending_gr;
  logic       pending_gr_pass;
  logic [4:0] pending_gr_chunk;

  // Decision stage
  logic       adv_phase_last;
  logic [1:0] adv_phase;
  logic       can_decide;

  // Group history, entry 1 is the last group that ran
  logic [HISTORY:1] hist_gr_valid;
  logic [HISTORY:1] hist_gr_last;

  // Reservations
  logic [1:0] fwd_pending;
  logic [1:0] rev_pending;
  logic [3:0] reserved;
  logic [2:0] group_beats;
  logic [1:0] write_beats;

  // ==========================================================================
  // Group decision
  // ==========================================================================

  logic slot_done;
  logic slot_boundary;
  logic new_sequence;
  logic drained;
  logic enables_ok;
  logic rc_ready;
  logic start_slot;
  logic drain_needed;
  logic fwd_ok;
  logic rev_ok;
  logic rc_issue;
  logic gr_token;
  logic gr_issue;
  logic gr_real;
  logic room_ok;
  logic go;

  assign can_decide = !advance_early || adv_phase_last;

  assign slot_done = (!rc_active || (rc_count == 7'd64))
                  && (!gr_active || (gr_count == gr_end));

  assign slot_boundary = !slot_active || slot_done;

  // Drain while any issued gradient token or parameter beat is still inside
  always_comb begin
    drain_needed = 1'b0;
    for (int k = 1; k <= HISTORY; k++) begin
      if ((k <= TOKEN_LAST) && hist_gr_valid[k]) begin
        drain_needed = 1'b1;
      end
      if ((k <= PAR_GROUPS[3]) && hist_gr_last[k]) begin
        drain_needed = 1'b1;
      end
    end
  end

  // Beats that the next group's four edges will write
  always_comb begin
    group_beats = 3'd0;
    if (hist_gr_valid[TOKEN_LAST]) begin
      group_beats = group_beats + 3'd2;
    end
    for (int b = 0; b < 4; b++) begin
      if (hist_gr_last[PAR_GROUPS[b]]) begin
        group_beats = group_beats + 3'd1;
      end
    end
  end

  // A new sequence waits for a full drain unless its enables match
  assign drained = !pending_gr
                && !drain_needed
                && (reserved == 4'd0)
                && !advance_early
                && !col_advance;

  assign new_sequence = !next_rc_pass && (next_rc_chunk == 5'd31);
  assign enables_ok   = !new_sequence || drained || (cfg_tile_enable == seq_tile_enable);
  assign rc_ready     = staging_full
                     && ((next_rc_chunk != 5'd31) || param_full[next_rc_pass])
                     && enables_ok;
  // After a TLAST error no slot starts and no token is issued, since the
  // offending beat and the beats accepted after it are in the slices' edge
  // registers and buffers, and in the staged checkpoint or parameter set;
  // what already entered the tiles still drains
  assign start_slot   = can_decide && !hold && !tlast_error && slot_boundary && (pending_gr || rc_ready);

  assign fwd_ok   = (fwd_pending == 2'd0) ? (fwd_present >= 3'd2) : (fwd_present >= 3'd4);
  assign rev_ok   = (rev_pending == 2'd0) ? (rev_present >= 3'd2) : (rev_present >= 3'd4);
  assign rc_issue = slot_active && rc_active && (rc_count != 7'd64) && fwd_ok && !tlast_error;
  assign gr_token = gr_count < 7'd64;
  assign gr_issue = slot_active && gr_active && (gr_count != gr_end) && (!gr_token || rev_ok) && !tlast_error;
  assign gr_real  = gr_issue && gr_token;
  assign room_ok  = ({1'b0, out_count} + {1'b0, reserved} + {2'b00, group_beats}) <= 5'(OUT_DEPTH);

  assign go = can_decide
           && !hold
           && !start_slot
           && room_ok
           && (rc_issue || gr_issue || drain_needed);

  // ==========================================================================
  // Slot and job registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active      <= 1'b0;
      slot_first       <= 1'b0;
      rc_active        <= 1'b0;
      rc_pass          <= 1'b0;
      rc_chunk         <= 5'd0;
      rc_count         <= 7'd0;
      gr_active        <= 1'b0;
      gr_pass          <= 1'b0;
      gr_chunk         <= 5'd0;
      gr_count         <= 7'd0;
      gr_end           <= 7'd64;
      next_rc_pass     <= 1'b0;
      next_rc_chunk    <= 5'd31;
      pending_gr       <= 1'b0;
      pending_gr_pass  <= 1'b0;
      pending_gr_chunk <= 5'd0;
      seq_tile_enable  <= 8'h00;
    end else if (start_slot) begin
      slot_active <= 1'b1;
      slot_first  <= 1'b1;

      // Gradient job of the last slot's recompute
      gr_active <= pending_gr;
      gr_pass   <= pending_gr_pass;
      gr_chunk  <= pending_gr_chunk;
      gr_count  <= 7'd0;
      gr_end    <= (pending_gr_chunk == 5'd0) ? 7'(GAP_END) : 7'd64;

      // Recompute job, if its checkpoint and parameters are staged
      rc_active  <= rc_ready;
      rc_pass    <= next_rc_pass;
      rc_chunk   <= next_rc_chunk;
      rc_count   <= 7'd0;
      pending_gr <= rc_ready;
      if (rc_ready) begin
        pending_gr_pass  <= next_rc_pass;
        pending_gr_chunk <= next_rc_chunk;
        next_rc_chunk    <= next_rc_chunk - 5'd1;
        if (next_rc_chunk == 5'd0) begin
          next_rc_pass <= !next_rc_pass;
        end
        if (new_sequence) begin
          seq_tile_enable <= cfg_tile_enable;
        end
      end
    end else begin
      if (can_decide && !hold && slot_boundary) begin
        slot_active <= 1'b0;
      end
      if (go) begin
        slot_first <= 1'b0;
        if (rc_issue) begin
          rc_count <= rc_count + 7'd1;
        end
        if (gr_issue) begin
          gr_count <= gr_count + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Group register
  // ==========================================================================

  logic tok_slot_start;
  logic tok_rc_valid;
  logic tok_rc_chunk_first;
  logic tok_rc_pass_first;
  logic tok_rc_pass;
  logic tok_gr_valid;
  logic tok_gr_chunk_first;
  logic tok_gr_pass_first;
  logic tok_gr_pass_last;
  logic tok_gr_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_early  <= 1'b0;
      adv_phase      <= 2'd0;
      adv_phase_last <= 1'b0;
    end else if (go) begin
      advance_early  <= 1'b1;
      adv_phase      <= 2'd0;
      adv_phase_last <= 1'b0;
    end else if (advance_early && !adv_phase_last) begin
      adv_phase      <= adv_phase + 2'd1;
      adv_phase_last <= (adv_phase == 2'd2);
    end else begin
      advance_early  <= 1'b0;
      adv_phase_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_slot_start     <= 1'b0;
      tok_rc_valid       <= 1'b0;
      tok_rc_chunk_first <= 1'b0;
      tok_rc_pass_first  <= 1'b0;
      tok_rc_pass        <= 1'b0;
      tok_gr_valid       <= 1'b0;
      tok_gr_chunk_first <= 1'b0;
      tok_gr_pass_first  <= 1'b0;
      tok_gr_pass_last   <= 1'b0;
      tok_gr_pass        <= 1'b0;
    end else if (go) begin
      tok_slot_start     <= slot_active && slot_first;
      tok_rc_valid       <= rc_issue;
      tok_rc_chunk_first <= rc_issue && (rc_count == 7'd0);
      tok_rc_pass_first  <= rc_issue && (rc_count == 7'd0) && (rc_chunk == 5'd31);
      tok_rc_pass        <= rc_pass;
      tok_gr_valid       <= gr_real;
      tok_gr_chunk_first <= gr_real && (gr_count == 7'd0);
      tok_gr_pass_first  <= gr_real && (gr_count == 7'd0) && (gr_chunk == 5'd31);
      tok_gr_pass_last   <= gr_real && (gr_count == 7'd63) && (gr_chunk == 5'd0);
      tok_gr_pass        <= gr_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_gr_valid <= '0;
      hist_gr_last  <= '0;
    end else if (go) begin
      hist_gr_valid <= {hist_gr_valid[HISTORY-1:1], gr_real};
      hist_gr_last  <= {hist_gr_last[HISTORY-1:1], gr_real && (gr_count == 7'd63) && (gr_chunk == 5'd0)};
    end
  end

  // ==========================================================================
  // Column stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_advance        <= 1'b0;
      col_channel        <= 2'd0;
      col_slot_start     <= 1'b0;
      col_rc_valid       <= 1'b0;
      col_rc_chunk_first <= 1'b0;
      col_rc_pass_first  <= 1'b0;
      col_rc_pass        <= 1'b0;
      col_gr_valid       <= 1'b0;
      col_gr_chunk_first <= 1'b0;
      col_gr_pass_first  <= 1'b0;
      col_gr_pass_last   <= 1'b0;
      col_gr_pass        <= 1'b0;
    end else begin
      col_advance        <= advance_early;
      col_channel        <= adv_phase;
      col_slot_start     <= advance_early && tok_slot_start && (adv_phase == 2'd0);
      col_rc_valid       <= advance_early && tok_rc_valid;
      col_rc_chunk_first <= advance_early && tok_rc_chunk_first;
      col_rc_pass_first  <= advance_early && tok_rc_pass_first;
      col_rc_pass        <= tok_rc_pass;
      col_gr_valid       <= advance_early && tok_gr_valid;
      col_gr_chunk_first <= advance_early && tok_gr_chunk_first;
      col_gr_pass_first  <= advance_early && tok_gr_pass_first;
      col_gr_pass_last   <= advance_early && tok_gr_pass_last;
      col_gr_pass        <= tok_gr_pass;
    end
  end

  // Staging and parameter sets drive the tile pins directly, so they are
  // free only at the advancing edge after the column has shown the first
  // token's last cycle, when the tile has taken it
  logic first_shown;
  logic first_pass_first;
  logic first_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_shown <= 1'b0;
    end else if (col_advance && col_rc_valid && col_rc_chunk_first && (col_channel == 2'd3)) begin
      first_shown <= 1'b1;
    end else if (col_advance) begin
      first_shown <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (col_advance && col_rc_valid && col_rc_chunk_first && (col_channel == 2'd3)) begin
      first_pass_first <= col_rc_pass_first;
      first_pass       <= col_rc_pass;
    end
  end

  assign staging_taken  = first_shown && col_advance;
  assign param_taken[0] = first_shown && col_advance && first_pass_first && !first_pass;
  assign param_taken[1] = first_shown && col_advance && first_pass_first && first_pass;

  // ==========================================================================
  // Stream reservations
  // ==========================================================================

  logic fwd_pop;
  logic rev_pop;

  assign fwd_pop = col_advance && col_rc_valid && (col_channel == 2'd3);
  assign rev_pop = col_advance && col_gr_valid && (col_channel == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_pending <= 2'd0;
      rev_pending <= 2'd0;
    end else begin
      fwd_pending <= fwd_pending + 2'((go && rc_issue) ? 1 : 0) - 2'(fwd_pop ? 1 : 0);
      rev_pending <= rev_pending + 2'((go && gr_real) ? 1 : 0) - 2'(rev_pop ? 1 : 0);
    end
  end

  // ==========================================================================
  // Tile output shadow
  // ==========================================================================

  // One entry per advancing edge: gradient valid and last token of pass. The
  // channel steps by one on every advancing edge, so stage k holds the
  // column's channel less k.
  logic [PAR_TAP:0] shadow_valid;
  logic [PAR_TAP:0] shadow_last;
  logic             fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
      shadow_last  <= '0;
    end else if (col_advance) begin
      shadow_valid <= {shadow_valid[PAR_TAP-1:0], col_gr_valid};
      shadow_last  <= {shadow_last[PAR_TAP-1:0], col_gr_pass_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= col_advance;
    end
  end

  // The capture controls are registered from the stage before each tap, which
  // the same advancing edge moves into the tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_gr_valid  <= 1'b0;
      cap_par_valid <= 1'b0;
    end else begin
      cap_gr_valid  <= col_advance && shadow_valid[GR_TAP-1];
      cap_par_valid <= col_advance && shadow_valid[PAR_TAP-1] && shadow_last[PAR_TAP-1];
    end
  end

  always_ff @(posedge clk) begin
    if (col_advance) begin
      cap_gr_channel <= col_channel - 2'(GR_TAP % 4);
      cap_par_beat   <= col_channel - 2'(PAR_TAP % 4);
    end
  end

  assign results_fresh    = fresh;
  assign expect_gr_valid  = shadow_valid[GR_TAP];
  assign expect_par_valid = shadow_valid[PAR_TAP] && shadow_last[PAR_TAP];

  // ==========================================================================
  // Output room
  // ==========================================================================

  always_comb begin
    write_beats = 2'd0;
    if (cap_gr_valid && (cap_gr_channel == 2'd3)) begin
      write_beats = 2'd2;
    end else if (cap_par_valid) begin
      write_beats = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + (go ? {1'b0, group_beats} : 4'd0) - {2'b00, write_beats};
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic out_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pass  <= 1'b0;
      seq_done  <= 1'b0;
      seq_count <= 32'd0;
    end else begin
      seq_done <= out_last_sent && out_pass;
      if (out_last_sent) begin
        out_pass <= !out_pass;
      end
      if (seq_done) begin
        seq_count <= seq_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
    end else begin
      engine_busy <= slot_active
                  || pending_gr
                  || drain_needed
                  || (reserved != 4'd0)
                  || advance_early
                  || col_advance
                  || out_busy
                  || (fwd_present != 3'd0)
                  || (rev_present != 3'd0);
    end
  end

endmodule
