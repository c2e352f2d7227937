// ============================================================================
// tmb_ckpt_store.sv : checkpoint memory, decay and bonus factors
// ============================================================================

module tmb_ckpt_store
  import tmb_pkg::*;
#(
  parameter int READ_DELAY = 1,
  parameter int CKPT_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept,
  input  logic              bist_busy,

  // Checkpoint stream
  input  logic              ckpt_tvalid,
  output logic              ckpt_tready,
  input  logic [127:0]      ckpt_tdata,
  input  logic              ckpt_tlast,
  input  logic              ckpt_tuser,

  // Memory ports of u_ckpt0 to u_ckpt3
  output logic [3:0]        mem_ce,
  output logic [3:0]        mem_we,
  output logic [3:0][7:0]   mem_addr,
  output logic [127:0]      mem_wdata,
  input  logic [3:0][127:0] mem_rdata,

  // Broadcasts to the columns
  output logic              ckpt_word_valid,
  output logic [3:0]        ckpt_word_index,
  output logic [127:0]      ckpt_word_data,
  output logic              param_word_valid,
  output logic              param_word_pass,
  output logic [4:0]        param_word_channel,
  output logic [63:0]       param_word_data,

  // Sequencer
  output logic              staging_full,
  output logic [1:0]        param_full,
  input  logic              staging_taken,
  input  logic [1:0]        param_taken,
  output logic              tlast_error,
  output logic [9:0]        tlast_beat,
  output logic              ckpt_held
);

  // ==========================================================================
  // Stream buffer
  // ==========================================================================

  logic [$clog2(CKPT_DEPTH+1)-1:0] count;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_user;
  logic [127:0] next_data;
  logic         next_last;
  logic         next_user;
  logic [1:0]   pop;

  tmb_stream_in #(
    .WIDTH (128),
    .DEPTH (CKPT_DEPTH)
  ) u_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .accept     (accept),
    .s_tvalid   (ckpt_tvalid),
    .s_tready   (ckpt_tready),
    .s_tdata    (ckpt_tdata),
    .s_tlast    (ckpt_tlast),
    .s_tuser    (ckpt_tuser),
    .count      (count),
    .head0_data (head_data),
    .head0_last (head_last),
    .head0_user (head_user),
    .head1_data (next_data),
    .head1_last (next_last),
    .head1_user (next_user),
    .pop        (pop)
  );

  // ==========================================================================
  // TLAST position
  // ==========================================================================

  // A pass is 16 parameter beats and 32 checkpoints of 16 beats
  logic [9:0] port_beat;
  logic       port_take;

  assign port_take = ckpt_tvalid && ckpt_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beat   <= 10'd0;
      tlast_error <= 1'b0;
    end else if (port_take) begin
      port_beat <= (port_beat == 10'd527) ? 10'd0 : port_beat + 10'd1;
      if (ckpt_tlast != (port_beat == 10'd527)) begin
        tlast_error <= 1'b1;
      end
    end
  end

  assign tlast_beat = port_beat;

  // ==========================================================================
  // Incoming pass
  // ==========================================================================

  logic       in_pass;
  logic [9:0] in_beat;
  logic [1:0] region_loaded;
  logic       in_param;
  logic       region_free;
  logic [1:0] exp_phase;
  logic       exp_start;
  logic       exp_feed;
  logic       write_beat;
  logic       beat_done;
  logic [8:0] ckpt_position;

  assign in_param      = (in_beat < 10'd16);
  assign region_free   = !region_loaded[in_pass];
  assign ckpt_position = 9'(in_beat - 10'd16);

  // A pass's parameter beats wait for that pass's own set to be taken
  assign exp_start  = (exp_phase == 2'd0)
                   && (count != '0)
                   && in_param
                   && region_free
                   && !param_full[in_pass]
                   && !bist_busy;
  assign exp_feed   = exp_start || (exp_phase != 2'd0);
  assign write_beat = (count != '0) && !in_param && region_free && !bist_busy;
  assign beat_done  = write_beat || (exp_phase == 2'd3);
  assign pop        = beat_done ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pass   <= 1'b0;
      in_beat   <= 10'd0;
      exp_phase <= 2'd0;
    end else begin
      if (exp_feed) begin
        exp_phase <= exp_phase + 2'd1;
      end
      if (beat_done) begin
        if (in_beat == 10'd527) begin
          in_beat <= 10'd0;
          in_pass <= !in_pass;
        end else begin
          in_beat <= in_beat + 10'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Decay and bonus factors
  // ==========================================================================

  // The four words of a beat are w and u of channel 2m, then of 2m + 1. The
  // operand is registered first, which takes the buffer's read selection off
  // the exponential's first stage.
  localparam int EXP_TAGS = FP_EXP_LATENCY;

  logic        operand_valid;
  logic [31:0] operand;
  logic        operand_bonus;
  logic        operand_pass;
  logic        operand_final;
  logic [4:0]  operand_channel;
  logic [31:0] exp_y;
  logic        exp_enable;
  logic [31:0] d_hold;
  logic        tag_valid [EXP_TAGS];
  logic        tag_bonus [EXP_TAGS];
  logic        tag_pass [EXP_TAGS];
  logic        tag_final [EXP_TAGS];
  logic [4:0]  tag_channel [EXP_TAGS];
  logic        exp_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= exp_feed;
    end
  end

  always_ff @(posedge clk) begin
    if (exp_feed) begin
      operand         <= head_data[32 * exp_phase +: 32];
      operand_bonus   <= exp_phase[0];
      operand_pass    <= in_pass;
      operand_final   <= (in_beat == 10'd15) && (exp_phase == 2'd3);
      operand_channel <= {in_beat[3:0], exp_phase[1]};
    end
  end

  always_comb begin
    exp_busy = 1'b0;
    for (int k = 0; k < EXP_TAGS; k++) begin
      exp_busy = exp_busy || tag_valid[k];
    end
  end

  assign exp_enable = operand_valid || exp_busy;

  tmb_fp_exp #(
    .A_BF16 (0)
  ) u_exp (
    .clk (clk),
    .en  (exp_enable),
    .a   (operand),
    .y   (exp_y)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < EXP_TAGS; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else if (exp_enable) begin
      tag_valid[0] <= operand_valid;
      for (int k = 1; k < EXP_TAGS; k++) begin
        tag_valid[k] <= tag_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exp_enable) begin
      tag_bonus[0]   <= operand_bonus;
      tag_pass[0]    <= operand_pass;
      tag_final[0]   <= operand_final;
      tag_channel[0] <= operand_channel;
      for (int k = 1; k < EXP_TAGS; k++) begin
        tag_bonus[k]   <= tag_bonus[k-1];
        tag_pass[k]    <= tag_pass[k-1];
        tag_final[k]   <= tag_final[k-1];
        tag_channel[k] <= tag_channel[k-1];
      end
    end
  end

  logic exp_out;

  assign exp_out = exp_enable && tag_valid[EXP_TAGS-1];

  always_ff @(posedge clk) begin
    if (exp_out && !tag_bonus[EXP_TAGS-1]) begin
      d_hold <= exp_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_word_valid <= 1'b0;
    end else begin
      param_word_valid <= exp_out && tag_bonus[EXP_TAGS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (exp_out && tag_bonus[EXP_TAGS-1]) begin
      param_word_pass    <= tag_pass[EXP_TAGS-1];
      param_word_channel <= tag_channel[EXP_TAGS-1];
      param_word_data    <= {exp_y, d_hold};
    end
  end

  // The set counts as full from its last word until the tiles take it
  for (genvar p = 0; p < 2; p++) begin : g_param_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        param_full[p] <= 1'b0;
      end else if (exp_out && tag_bonus[EXP_TAGS-1] && tag_final[EXP_TAGS-1] && (tag_pass[EXP_TAGS-1] == 1'(p))) begin
        param_full[p] <= 1'b1;
      end else if (param_taken[p]) begin
        param_full[p] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Chunk reads
  // ==========================================================================

  // Checkpoints are read in recompute order, chunk 31 down to 0 of each pass
  logic       read_pass;
  logic [4:0] read_chunk;
  logic [4:0] read_word;
  logic       reading;
  logic       read_issue;
  logic       read_start;
  logic       read_complete;
  logic [1:0] read_mem;

  assign read_start = !staging_full && !reading && region_loaded[read_pass] && !bist_busy;
  assign read_issue = reading && !read_word[4];
  assign read_mem   = {read_pass, read_chunk[4]};

  // ==========================================================================
  // Memory commands
  // ==========================================================================

  logic [1:0] write_mem;
  logic [7:0] write_addr;

  assign write_mem  = {in_pass, ckpt_position[8]};
  assign write_addr = ckpt_position[7:0];

  for (genvar s = 0; s < 4; s++) begin : g_mem
    logic write_here;
    logic read_here;

    assign write_here = write_beat && (write_mem == 2'(s));
    assign read_here  = read_issue && (read_mem == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_ce[s] <= 1'b0;
        mem_we[s] <= 1'b0;
      end else begin
        mem_ce[s] <= write_here || read_here;
        mem_we[s] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        mem_addr[s] <= write_addr;
      end else if (read_here) begin
        mem_addr[s] <= {read_chunk[3:0], read_word[3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      mem_wdata <= head_data;
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Command register, macro, then the return register
  localparam int RETURN_STAGES = 1 + READ_DELAY;

  logic       ret_valid [RETURN_STAGES];
  logic       ret_final [RETURN_STAGES];
  logic [1:0] ret_mem [RETURN_STAGES];
  logic [3:0] ret_word [RETURN_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < RETURN_STAGES; k++) begin
        ret_valid[k] <= 1'b0;
        ret_final[k] <= 1'b0;
      end
    end else begin
      ret_valid[0] <= read_issue;
      ret_final[0] <= read_issue && (read_word[3:0] == 4'd15);
      for (int k = 1; k < RETURN_STAGES; k++) begin
        ret_valid[k] <= ret_valid[k-1];
        ret_final[k] <= ret_final[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ret_mem[0]  <= read_mem;
    ret_word[0] <= read_word[3:0];
    for (int k = 1; k < RETURN_STAGES; k++) begin
      ret_mem[k]  <= ret_mem[k-1];
      ret_word[k] <= ret_word[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ckpt_word_valid <= 1'b0;
    end else begin
      ckpt_word_valid <= ret_valid[RETURN_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid[RETURN_STAGES-1]) begin
      ckpt_word_index <= ret_word[RETURN_STAGES-1];
      ckpt_word_data  <= mem_rdata[ret_mem[RETURN_STAGES-1]];
    end
  end

  assign read_complete = ret_valid[RETURN_STAGES-1] && ret_final[RETURN_STAGES-1];

  // ==========================================================================
  // Staging and region state
  // ==========================================================================

  // A region takes the next sequence's beats once checkpoint 0 of its pass
  // has been read out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pass     <= 1'b0;
      read_chunk    <= 5'd31;
      read_word     <= 5'd0;
      reading       <= 1'b0;
      staging_full  <= 1'b0;
      region_loaded <= 2'b00;
    end else begin
      if (read_start) begin
        reading   <= 1'b1;
        read_word <= 5'd0;
      end else if (read_issue) begin
        read_word <= read_word + 5'd1;
      end

      if (read_complete) begin
        reading      <= 1'b0;
        staging_full <= 1'b1;
        read_chunk   <= read_chunk - 5'd1;
        if (read_chunk == 5'd0) begin
          read_pass <= !read_pass;
        end
      end else if (staging_taken) begin
        staging_full <= 1'b0;
      end

      for (int p = 0; p < 2; p++) begin
        if (beat_done && (in_beat == 10'd527) && (in_pass == 1'(p))) begin
          region_loaded[p] <= 1'b1;
        end else if (read_complete && (read_chunk == 5'd0) && (read_pass == 1'(p))) begin
          region_loaded[p] <= 1'b0;
        end
      end
    end
  end

  // A beat in the slice's edge register is not counted yet
  logic edge_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_held <= 1'b0;
    end else begin
      edge_held <= port_take;
    end
  end

  assign ckpt_held = (count != '0)
                  || edge_held
                  || (in_beat != 10'd0)
                  || (region_loaded != 2'b00)
                  || (param_full != 2'b00)
                  || staging_full
                  || reading
                  || operand_valid
                  || exp_busy;

endmodule
