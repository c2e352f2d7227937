// ============================================================================
// tmb_cdc_tb.sv : unit testbench of the handshake crossing
// ============================================================================

`timescale 1ns/1ps

module tmb_cdc_tb;

  localparam int REQ_WIDTH = 32;
  localparam int ANS_WIDTH = 32;

  // Periods in ps, from plusargs so that both clock ratios can be run
  int a_half_ps;
  int b_half_ps;
  int slow_ps;
  int age_limit;

  logic a_clk = 1'b0;
  logic b_clk = 1'b0;
  logic a_raw_n;
  logic b_raw_n;

  initial begin
    int period;
    if (!$value$plusargs("a_period_ps=%d", period)) begin
      period = 10000;
    end
    a_half_ps = period / 2;
    if (!$value$plusargs("b_period_ps=%d", period)) begin
      period = 1111;
    end
    b_half_ps = period / 2;
    slow_ps   = 2 * ((a_half_ps > b_half_ps) ? a_half_ps : b_half_ps);
    age_limit = 10 + (12 * slow_ps) / (2 * a_half_ps);
  end

  initial begin
    #0.001;
    forever begin
      #(a_half_ps * 1ps);
      a_clk = ~a_clk;
    end
  end

  initial begin
    #0.0013;
    forever begin
      #(b_half_ps * 1ps);
      b_clk = ~b_clk;
    end
  end

  // ==========================================================================
  // Reset synchronizers, one for each reset in each domain
  // ==========================================================================

  logic a_rst_n;
  logic a_peer_rst_n;
  logic b_rst_n;
  logic b_peer_rst_n;

  tmb_reset_sync u_a_own  (.clk (a_clk), .rst_n_in (a_raw_n), .rst_n_out (a_rst_n));
  tmb_reset_sync u_a_peer (.clk (a_clk), .rst_n_in (b_raw_n), .rst_n_out (a_peer_rst_n));
  tmb_reset_sync u_b_own  (.clk (b_clk), .rst_n_in (b_raw_n), .rst_n_out (b_rst_n));
  tmb_reset_sync u_b_peer (.clk (b_clk), .rst_n_in (a_raw_n), .rst_n_out (b_peer_rst_n));

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic                 a_ready;
  logic                 a_req;
  logic [REQ_WIDTH-1:0] a_req_data;
  logic                 a_done;
  logic [ANS_WIDTH-1:0] a_ans_data;
  logic                 a_dropped;
  logic                 b_req;
  logic [REQ_WIDTH-1:0] b_req_data;
  logic                 b_ans;
  logic [ANS_WIDTH-1:0] b_ans_data;

  tmb_cdc #(
    .REQ_WIDTH (REQ_WIDTH),
    .ANS_WIDTH (ANS_WIDTH)
  ) dut (
    .a_clk        (a_clk),
    .a_rst_n      (a_rst_n),
    .a_peer_rst_n (a_peer_rst_n),
    .a_ready      (a_ready),
    .a_req        (a_req),
    .a_req_data   (a_req_data),
    .a_done       (a_done),
    .a_ans_data   (a_ans_data),
    .a_dropped    (a_dropped),
    .b_clk        (b_clk),
    .b_rst_n      (b_rst_n),
    .b_peer_rst_n (b_peer_rst_n),
    .b_req        (b_req),
    .b_req_data   (b_req_data),
    .b_ans        (b_ans),
    .b_ans_data   (b_ans_data)
  );

  function automatic logic [ANS_WIDTH-1:0] answer_of(logic [REQ_WIDTH-1:0] request);
    return (request * 3) ^ 32'hC3A5_0F1E;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Answering end: every request once, in order, none invented
  int last_seen_id = 0;
  int issued_max   = 0;
  int b_requests   = 0;

  // The answer comes in the request's cycle or up to three cycles later,
  // with a stray strobe now and then that must change nothing.
  int answer_delay = -1;

  initial begin
    b_ans = 1'b0;
  end

  assign b_ans_data = (answer_delay == 0) ? answer_of(b_req_data) : 32'hDEAD_BEEF;

  always @(posedge b_clk) begin
    #0.01;
    if (!b_rst_n) begin
      answer_delay = -1;
    end else if (b_req) begin
      answer_delay = $urandom_range(3);
    end else if (answer_delay >= 0) begin
      answer_delay--;
    end
    b_ans = (answer_delay == 0) || ((answer_delay < 0) && ($urandom_range(19) == 0));
  end

  // Nothing is judged before each end has seen its reset, because the
  // registers start random in a two-state simulator.
  bit b_reset_seen = 1'b0;
  bit a_reset_seen = 1'b0;

  always @(posedge b_clk) begin
    if (b_req && b_reset_seen) begin
      check(int'(b_req_data) > last_seen_id, $sformatf("request %0d repeated or out of order", b_req_data));
      check(int'(b_req_data) <= issued_max, $sformatf("request %0d was never made", b_req_data));
      last_seen_id = b_req_data;
      b_requests++;
    end
    if (!b_rst_n) begin
      b_reset_seen = 1'b1;
    end
  end

  // Requesting end
  int next_id     = 0;
  bit outstanding = 0;
  int pending_id  = 0;
  int age         = 0;
  int completed   = 0;
  int dropped     = 0;
  int abandoned   = 0;
  int gap         = 0;
  int max_gap     = 3;

  always @(posedge a_clk) begin
    if (!a_reset_seen) begin
      a_reset_seen = !a_rst_n;
      a_req       <= 1'b0;
    end else if (!a_rst_n) begin
      if (outstanding || a_req) begin
        abandoned++;
      end
      outstanding = 0;
      a_req      <= 1'b0;
    end else begin
      if (a_done) begin
        check(outstanding, "answer without a request");
        check(a_ans_data == answer_of(pending_id), $sformatf("answer to request %0d", pending_id));
        check(last_seen_id >= pending_id, $sformatf("request %0d answered but never delivered", pending_id));
        outstanding = 0;
        completed++;
      end
      if (a_dropped) begin
        check(outstanding, "drop without a request");
        check(!a_peer_rst_n, "drop without a reset");
        outstanding = 0;
        dropped++;
      end
      if (a_req && a_ready) begin
        outstanding = 1;
        pending_id  = a_req_data;
        age         = 0;
        a_req      <= 1'b0;
        gap         = $urandom_range(max_gap);
      end else if (outstanding) begin
        age++;
        if (a_peer_rst_n && b_raw_n) begin
          check(age < age_limit, $sformatf("request %0d not answered", pending_id));
        end else begin
          age = 0;
        end
      end else if (!a_req) begin
        if (gap == 0) begin
          next_id++;
          issued_max = next_id;
          a_req      <= 1'b1;
          a_req_data <= next_id;
        end else begin
          gap--;
        end
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_reset(input bit on_a, input bit on_b);
    int width_ps;
    width_ps = slow_ps + slow_ps + $urandom_range(4 * slow_ps);
    if (on_a) begin
      a_raw_n = 1'b0;
    end
    if (on_b) begin
      b_raw_n = 1'b0;
    end
    #(width_ps * 1ps);
    a_raw_n = 1'b1;
    b_raw_n = 1'b1;
  endtask

  // Wait for a request to be pending, then a random time into it
  task automatic reset_mid_request(input bit on_a, input bit on_b);
    while (!outstanding) begin
      @(posedge a_clk);
    end
    #($urandom_range(12 * slow_ps) * 1ps);
    pulse_reset(on_a, on_b);
    #($urandom_range(8 * slow_ps) * 1ps);
  endtask

  initial begin
    a_raw_n = 1'b0;
    b_raw_n = 1'b0;
    a_req   = 1'b0;
    a_req_data = '0;
    #(3 * slow_ps * 1ps);
    a_raw_n = 1'b1;
    b_raw_n = 1'b1;

    // Traffic alone
    #(400 * slow_ps * 1ps);
    check(completed > 20, $sformatf("only %0d requests completed without resets", completed));

    // Answering end's reset alone, mid-request
    repeat (40) begin
      reset_mid_request(1'b0, 1'b1);
    end

    // Requesting end's reset alone, mid-request
    repeat (40) begin
      reset_mid_request(1'b1, 1'b0);
    end

    // Both, and back to back requests
    max_gap = 0;
    repeat (20) begin
      reset_mid_request(1'b1, 1'b1);
      reset_mid_request($urandom_range(1), 1'b1);
    end

    // Requests keep flowing afterwards
    begin
      int completed_before;
      completed_before = completed;
      #(200 * slow_ps * 1ps);
      check(completed > completed_before + 10, "no traffic after the resets");
    end

    $display("tmb_cdc: %0d requests completed, %0d dropped, %0d abandoned by the requester's reset, %0d delivered",
             completed, dropped, abandoned, b_requests);
    check(dropped > 10, "too few drops to show the dropped path");
    $display("tmb_cdc: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "crossing bench failed");
    end
    $finish;
  end

endmodule
