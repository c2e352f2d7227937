// ============================================================================
// tmb_cdc.sv : toggle handshake between two clock domains
// ============================================================================

module tmb_cdc #(
  parameter int REQ_WIDTH = 1,
  parameter int ANS_WIDTH = 1
) (
  input  logic                 a_clk,
  input  logic                 a_rst_n,
  input  logic                 a_peer_rst_n,
  output logic                 a_ready,
  input  logic                 a_req,
  input  logic [REQ_WIDTH-1:0] a_req_data,
  output logic                 a_done,
  output logic [ANS_WIDTH-1:0] a_ans_data,
  output logic                 a_dropped,
  input  logic                 b_clk,
  input  logic                 b_rst_n,
  input  logic                 b_peer_rst_n,
  output logic                 b_req,
  output logic [REQ_WIDTH-1:0] b_req_data,
  input  logic                 b_ans,
  input  logic [ANS_WIDTH-1:0] b_ans_data
);

  // Both ends stay idle this long after their resets, so that the zeros
  // loaded at the other end have passed the synchronizers.
  localparam logic [2:0] IDLE_CYCLES = 3'd4;

  logic                 a_toggle;
  logic [REQ_WIDTH-1:0] a_hold;
  logic                 b_toggle;
  logic [ANS_WIDTH-1:0] b_hold;

  // ==========================================================================
  // Requesting end
  // ==========================================================================

  logic       a_clear;
  logic       a_answer_sync;
  logic       a_pending;
  logic [2:0] a_wait;
  logic       a_live;
  logic       a_answered;

  assign a_clear    = !a_rst_n || !a_peer_rst_n;
  assign a_live     = (a_wait == IDLE_CYCLES);
  assign a_ready    = a_live && !a_pending;
  assign a_answered = a_pending && (a_answer_sync == a_toggle);

  tmb_sync u_answer_sync (
    .clk (a_clk),
    .d   (b_toggle),
    .q   (a_answer_sync)
  );

  always_ff @(posedge a_clk) begin
    if (a_clear) begin
      a_toggle  <= 1'b0;
      a_pending <= 1'b0;
      a_wait    <= 3'd0;
      a_done    <= 1'b0;
      a_dropped <= (a_pending || (a_req && a_ready)) && a_rst_n;
    end else begin
      a_done    <= a_answered;
      a_dropped <= 1'b0;
      if (!a_live) begin
        a_wait <= a_wait + 3'd1;
      end
      if (a_req && a_ready) begin
        a_toggle  <= !a_toggle;
        a_pending <= 1'b1;
      end else if (a_answered) begin
        a_pending <= 1'b0;
      end
    end
  end

  // Held from the request until the answer, while the toggle crosses
  always_ff @(posedge a_clk) begin
    if (a_req && a_ready) begin
      a_hold <= a_req_data;
    end
  end

  always_ff @(posedge a_clk) begin
    if (a_answered && !a_clear) begin
      a_ans_data <= b_hold;
    end
  end

  // ==========================================================================
  // Answering end
  // ==========================================================================

  logic       b_clear;
  logic       b_request_sync;
  logic       b_seen;
  logic [2:0] b_wait;
  logic       b_live;
  logic       b_arrived;
  logic       b_owing;
  logic       b_answer;

  assign b_clear   = !b_rst_n || !b_peer_rst_n;
  assign b_live    = (b_wait == IDLE_CYCLES);
  assign b_arrived = b_live && (b_request_sync != b_seen);
  assign b_owing   = (b_seen != b_toggle);
  assign b_answer  = b_ans && b_owing;

  tmb_sync u_request_sync (
    .clk (b_clk),
    .d   (a_toggle),
    .q   (b_request_sync)
  );

  always_ff @(posedge b_clk) begin
    if (b_clear) begin
      b_seen   <= 1'b0;
      b_toggle <= 1'b0;
      b_wait   <= 3'd0;
      b_req    <= 1'b0;
    end else begin
      b_req <= b_arrived;
      if (!b_live) begin
        b_wait <= b_wait + 3'd1;
      end
      if (b_arrived) begin
        b_seen <= b_request_sync;
      end
      if (b_answer) begin
        b_toggle <= b_seen;
      end
    end
  end

  always_ff @(posedge b_clk) begin
    if (b_arrived && !b_clear) begin
      b_req_data <= a_hold;
    end
  end

  always_ff @(posedge b_clk) begin
    if (b_answer && !b_clear) begin
      b_hold <= b_ans_data;
    end
  end

endmodule
