// ============================================================================
// tmb_tile_ctrl_tb.sv : unit testbench of the tile's loop enables
// ============================================================================

`timescale 1ns/1ps

module tmb_tile_ctrl_tb;

  import tmb_pkg::*;

  localparam int E = FP_EXP_LATENCY;
  localparam int R = FP_RECIP_LATENCY;

  // Stages, counted from the input register, in which each loop holds a
  // token. The state loops take a chunk, the carries and accumulators a pass.
  localparam int STATE_FIRST = E;
  localparam int STATE_LAST  = E + 3;
  localparam int CARRY_FIRST = E + R + 5;
  localparam int CARRY_LAST  = E + R + 10;
  localparam int ACCUM_FIRST = E + R + 9;
  localparam int ACCUM_LAST  = E + R + 14;

  localparam int STEPS  = 64;
  localparam int CHUNKS = 3;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [1:0]                    channel;
  logic                          slot_start;
  logic                          rc_valid;
  logic                          rc_chunk_first;
  logic                          rc_pass_first;
  logic                          rc_pass;
  logic                          gr_valid;
  logic                          gr_chunk_first;
  logic                          gr_pass_first;
  logic                          gr_pass_last;
  logic                          gr_pass;
  logic [63:0]                   param;
  logic [0:0][1:0][3:0][63:0]    param_sets;
  logic [FP_EXP_LATENCY+3:0]     rc_valid_pipe;
  logic [FP_EXP_LATENCY+3:0]     rc_first_pipe;
  logic [FP_EXP_LATENCY+3:0]     rc_pass_pipe;
  logic [TILE_PAR_LATENCY:0]     gr_valid_pipe;
  logic [TILE_PAR_LATENCY:0]     gr_first_pipe;
  logic [TILE_PAR_LATENCY:0]     gr_last_pipe;
  logic [TILE_PAR_LATENCY:0]     gr_pass_pipe;
  logic                          state_enable;
  logic                          carry_enable;
  logic                          accum_enable;
  logic                          out_gr_valid;
  logic                          out_par_valid;
  logic                          bank0_ce;
  logic                          bank0_we;
  logic [7:0]                    bank0_addr;
  logic                          bank1_ce;
  logic                          bank1_we;
  logic [7:0]                    bank1_addr;
  logic                          read_bank1;

  tmb_tile_ctrl #(.LANES(1)) u_ctrl (
    .clk            (clk),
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

  // ==========================================================================
  // Job windows
  // ==========================================================================

  // Stage-0 cycles of a job's first token (channel 0) and last token (channel 3)
  typedef struct {
    longint first;
    longint last;
  } job_t;

  longint cycle = 0;
  job_t   chunks [$];
  job_t   passes [$];
  longint chunk_start;
  longint pass_start;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A loop must run in every cycle from its job's first token reaching the
  // loop to its last token leaving it, bubbles included, and hold in every
  // other cycle
  function automatic bit expected(ref job_t jobs [$], input longint at, input int first_stage, input int last_stage);
    foreach (jobs[index]) begin
      if (at >= jobs[index].first + first_stage && at <= jobs[index].last + last_stage) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The enables are recorded and judged at the end, once every job's window
  // is known
  typedef struct {
    longint at;
    logic   state;
    logic   carry;
    logic   accum;
  } sample_t;

  sample_t samples [$];
  bit      checking = 1'b0;
  int      passed   = 0;
  int      failed   = 0;

  // Sampled half a cycle before the edge at which the loop registers load
  always @(negedge clk) begin
    if (checking) begin
      samples.push_back('{at: cycle, state: state_enable, carry: carry_enable, accum: accum_enable});
    end
  end

  task automatic check_enable(input string name, input longint at, input logic actual, input bit wanted);
    if (actual === logic'(wanted)) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s is %b, expected %b", at, name, actual, wanted);
      end
    end
  endtask

  task automatic check_samples();
    int carry_on;
    int accum_on;

    carry_on = 0;
    accum_on = 0;
    foreach (samples[index]) begin
      sample_t sample;
      sample = samples[index];
      check_enable("state_enable", sample.at, sample.state, expected(chunks, sample.at, STATE_FIRST, STATE_LAST));
      check_enable("carry_enable", sample.at, sample.carry, expected(passes, sample.at, CARRY_FIRST, CARRY_LAST));
      check_enable("accum_enable", sample.at, sample.accum, expected(passes, sample.at, ACCUM_FIRST, ACCUM_LAST));
      carry_on += int'(sample.carry === 1'b1);
      accum_on += int'(sample.accum === 1'b1);
    end
    if (carry_on == 0 || accum_on == 0 || passes.size() == 0) begin
      failed++;
      $display("FAIL no pass ran");
    end
  endtask

  // ==========================================================================
  // Token driver
  // ==========================================================================

  typedef struct {
    bit valid;
    int pass;
    int chunk;
    int step;
  } job_token_t;

  task automatic drive_idle();
    slot_start     = 1'b0;
    rc_valid       = 1'b0;
    rc_chunk_first = 1'b0;
    rc_pass_first  = 1'b0;
    rc_pass        = 1'b0;
    gr_valid       = 1'b0;
    gr_chunk_first = 1'b0;
    gr_pass_first  = 1'b0;
    gr_pass_last   = 1'b0;
    gr_pass        = 1'b0;
    param          = '0;
  endtask

  // The channel runs on in every cycle, and a token takes four
  task automatic drive_token(input bit first_of_slot, input job_token_t rc, input job_token_t gr);
    for (int n = 0; n < 4; n++) begin
      @(posedge clk);
      #0.1;
      channel        = 2'(n);
      slot_start     = first_of_slot && (n == 0);
      rc_valid       = rc.valid;
      rc_pass        = 1'(rc.pass);
      rc_chunk_first = rc.valid && (rc.step == 0);
      rc_pass_first  = rc.valid && (rc.step == 0) && (rc.chunk == CHUNKS - 1);
      param          = {$urandom, $urandom};
      gr_valid       = gr.valid;
      gr_pass        = 1'(gr.pass);
      gr_chunk_first = gr.valid && (gr.step == 0);
      gr_pass_first  = gr.valid && (gr.step == 0) && (gr.chunk == CHUNKS - 1);
      gr_pass_last   = gr.valid && (gr.step == STEPS - 1) && (gr.chunk == 0);

      // Stage 0 of this token is the current cycle
      if (rc.valid && rc.step == 0 && n == 0) begin
        chunk_start = cycle;
      end
      if (rc.valid && rc.step == STEPS - 1 && n == 3) begin
        chunks.push_back('{first: chunk_start, last: cycle});
      end
      if (gr_pass_first && n == 0) begin
        pass_start = cycle;
      end
      if (gr_pass_last && n == 3) begin
        passes.push_back('{first: pass_start, last: cycle});
      end
    end
  endtask

  task automatic drive_bubbles(input int tokens);
    job_token_t none;
    none = '{valid: 1'b0, pass: 0, chunk: 0, step: 0};
    repeat (tokens) drive_token(1'b0, none, none);
  endtask

  // As the sequencer does it: slot k recomputes job k and takes the gradient
  // of job k - 1, each side with bubbles at random, and the gradient side
  // leaves GR_PASS_GAP_TOKENS bubbles before a later pass's first token
  task automatic run_sequence(input int bubble_percent);
    int jobs;

    jobs = CHUNKS * 2;
    for (int slot = 0; slot <= jobs; slot++) begin
      int rc_done;
      int gr_done;
      int gap;
      bit first;

      rc_done = (slot < jobs) ? 0 : STEPS;
      gr_done = (slot >= 1) ? 0 : STEPS;
      gap     = (slot >= 2 && (slot - 1) % CHUNKS == 0) ? GR_PASS_GAP_TOKENS : 0;
      first   = 1'b1;

      while (rc_done < STEPS || gr_done < STEPS || gap > 0) begin
        job_token_t rc;
        job_token_t gr;

        rc = '{valid: 1'b0, pass: 0, chunk: 0, step: 0};
        gr = '{valid: 1'b0, pass: 0, chunk: 0, step: 0};
        if (rc_done < STEPS && $urandom_range(99) >= bubble_percent) begin
          rc = '{valid: 1'b1, pass: slot / CHUNKS, chunk: CHUNKS - 1 - slot % CHUNKS, step: rc_done};
          rc_done++;
        end
        if (gap > 0) begin
          gap--;
        end else if (gr_done < STEPS && $urandom_range(99) >= bubble_percent) begin
          gr = '{valid: 1'b1, pass: (slot - 1) / CHUNKS, chunk: CHUNKS - 1 - (slot - 1) % CHUNKS, step: gr_done};
          gr_done++;
        end

        drive_token(first, rc, gr);
        first = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    channel = 2'd0;
    drive_idle();
    rst_n = 1'b0;
    repeat (4 * (TILE_PAR_LATENCY + 2)) @(posedge clk);
    #0.1;
    rst_n    = 1'b1;
    checking = 1'b1;

    // Back to back at full rate, then with bubbles, with idle time between
    // and after the sequences
    drive_bubbles(10);
    run_sequence(0);
    run_sequence(25);
    drive_bubbles(60);
    run_sequence(40);
    drive_bubbles(60);

    check_samples();
    $display("tmb_tile_ctrl: %0d passed, %0d failed, %0d passes", passed, failed, passes.size());
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tile control bench failed");
    end
    $finish;
  end

endmodule
