// ============================================================================
// tmb_stream_in_tb.sv : unit testbench of the stream input slice
// ============================================================================

`timescale 1ns/1ps

module tmb_stream_in_tb;

  localparam int WIDTH = 32;
  localparam int DEPTH = 4;

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic                       accept;
  logic                       s_tvalid;
  logic                       s_tready;
  logic [WIDTH-1:0]           s_tdata;
  logic                       s_tlast;
  logic                       s_tuser;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic [WIDTH-1:0]           head0_data;
  logic                       head0_last;
  logic                       head0_user;
  logic [WIDTH-1:0]           head1_data;
  logic                       head1_last;
  logic                       head1_user;
  logic [1:0]                 pop;

  tmb_stream_in #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .accept     (accept),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .s_tdata    (s_tdata),
    .s_tlast    (s_tlast),
    .s_tuser    (s_tuser),
    .count      (count),
    .head0_data (head0_data),
    .head0_last (head0_last),
    .head0_user (head0_user),
    .head1_data (head1_data),
    .head1_last (head1_last),
    .head1_user (head1_user),
    .pop        (pop)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Scoreboard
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

  logic [WIDTH+1:0] expected [$];
  int               taken;
  int               removed;
  logic [WIDTH-1:0] next_word;
  logic             accept_before;

  // Stimulus knobs
  int valid_percent;
  int pop_mode;
  int accept_percent;

  function automatic logic [WIDTH+1:0] beat_of(logic [WIDTH-1:0] word);
    return {word[3], word[0] ^ word[5], word};
  endfunction

  // Everything is checked just before the rising edge, where the inputs of
  // this cycle are final.
  always @(posedge clk) begin
    if (rst_n) begin
      int outstanding;

      outstanding = taken - removed;
      check(count <= DEPTH, "count above depth");
      check((outstanding - count == 0) || (outstanding - count == 1), "count does not follow the taken beats");
      check(s_tready == (accept_before && (outstanding < DEPTH)), "tready is not the registered room");
      if (count >= 1) begin
        check({head0_user, head0_last, head0_data} == expected[0], "head0 data");
      end
      if (count >= 2) begin
        check({head1_user, head1_last, head1_data} == expected[1], "head1 data");
      end
      check(pop <= count, "testbench popped more than count");

      for (int index = 0; index < pop; index++) begin
        void'(expected.pop_front());
      end
      removed += pop;
      if (s_tvalid && s_tready) begin
        expected.push_back({s_tuser, s_tlast, s_tdata});
        taken++;
      end
    end else begin
      check(s_tready == 1'b0, "tready high in reset");
    end
    accept_before = accept && rst_n;
  end

  // Drive the next cycle's inputs just after the edge
  logic beat_taken = 1'b0;
  logic other_cycle = 1'b0;

  always @(posedge clk) begin
    beat_taken = s_tvalid && s_tready && rst_n;
    #0.1;
    other_cycle = !other_cycle;
    if (beat_taken) begin
      next_word = next_word + 1;
    end
    if (!s_tvalid || beat_taken) begin
      s_tvalid = ($urandom_range(99) < valid_percent);
    end
    s_tdata            = next_word;
    {s_tuser, s_tlast} = beat_of(next_word) >> WIDTH;
    accept             = ($urandom_range(99) < accept_percent);
    case (pop_mode)
      0:       pop = (count >= 2) ? 2'd2 : 2'(count);
      1:       pop = (count >= 1) ? 2'd1 : 2'd0;
      2:       pop = 2'($urandom_range((count >= 2) ? 2 : int'(count)));
      3:       pop = ((count >= 2) && other_cycle) ? 2'd2 : 2'd0;
      default: pop = 2'd0;
    endcase
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic run_phase(input string name, input int cycles, input int valid_chance,
                           input int pop_choice, input int accept_chance, input int min_rate_percent);
    int start_taken;
    valid_percent  = valid_chance;
    pop_mode       = pop_choice;
    accept_percent = accept_chance;
    start_taken    = taken;
    repeat (cycles) @(posedge clk);
    if (min_rate_percent > 0) begin
      check((taken - start_taken) * 100 >= cycles * min_rate_percent, $sformatf("%s: rate %0d of %0d", name, taken - start_taken, cycles));
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    expected.delete();
    taken   = 0;
    removed = 0;
    #0.2;
    rst_n <= 1'b1;
  endtask

  initial begin
    rst_n          = 1'b0;
    accept         = 1'b0;
    s_tvalid       = 1'b0;
    s_tdata        = '0;
    s_tlast        = 1'b0;
    s_tuser        = 1'b0;
    next_word      = '0;
    taken          = 0;
    removed        = 0;
    accept_before  = 1'b0;
    valid_percent  = 0;
    pop_mode       = 0;
    accept_percent = 0;
    pop            = 2'd0;

    apply_reset(4);
    run_phase("full rate, pop two", 400, 100, 0, 100, 98);
    run_phase("full rate, pop one", 400, 100, 1, 100, 98);
    run_phase("full rate, pop two every other cycle", 400, 100, 3, 100, 98);
    run_phase("random valid and pop", 2000, 60, 2, 100, 0);
    run_phase("random accept", 2000, 80, 2, 70, 0);
    run_phase("stalled output", 20, 100, 4, 100, 0);
    check(count == DEPTH, "buffer not full under stall");
    run_phase("drain", 50, 0, 0, 100, 0);
    apply_reset(3);
    run_phase("after reset", 400, 100, 0, 100, 98);
    run_phase("random after reset", 1000, 50, 2, 90, 0);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    apply_reset(1);
    run_phase("reset mid-traffic", 1000, 70, 2, 90, 0);

    $display("tmb_stream_in: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "stream input bench failed");
    end
    $finish;
  end

endmodule
