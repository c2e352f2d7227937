// ============================================================================
// tmb_tile_tb.sv : self-checking testbench of one tile
// ============================================================================

`timescale 1ns/1ps

module tmb_tile_tb;

  import tmb_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int FWD_BEATS  = 8192;
  localparam int REV_BEATS  = 8192;
  localparam int CKPT_BEATS = 1056;
  localparam int GRAD_BEATS = 8200;
  localparam int PASS_FWD   = 4096;
  localparam int PASS_CKPT  = 528;
  localparam int PASS_GRAD  = 4100;
  localparam int PASSES     = 2;
  localparam int CHUNKS     = 32;
  localparam int STEPS      = 64;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns;
  logic core_clk;
  logic core_rst_n;

  initial begin
    realtime high;
    realtime low;

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;

    core_clk = 1'b0;
    #0.25;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design and banks
  // ==========================================================================

  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;
  logic [1:0]             ctl_channel;
  logic                   ctl_slot_start;
  logic                   ctl_rc_valid;
  logic                   ctl_rc_chunk_first;
  logic                   ctl_rc_pass_first;
  logic                   ctl_rc_pass;
  logic                   ctl_gr_valid;
  logic                   ctl_gr_chunk_first;
  logic                   ctl_gr_pass_first;
  logic                   ctl_gr_pass_last;
  logic                   ctl_gr_pass;
  logic [31:0]            in_rc_data;
  logic [63:0]            in_rc_ckpt;
  logic [63:0]            in_param;
  logic [47:0]            in_gr_data;
  logic                   out_gr_valid;
  logic [31:0]            out_gr_data;
  logic                   out_par_valid;
  logic [63:0]            out_par_data;
  logic                   bank0_ce;
  logic                   bank0_we;
  logic [7:0]             bank0_addr;
  logic [63:0]            bank0_wdata;
  logic [63:0]            bank0_rdata;
  logic                   bank1_ce;
  logic                   bank1_we;
  logic [7:0]             bank1_addr;
  logic [63:0]            bank1_wdata;
  logic [63:0]            bank1_rdata;

  assign scan_in = '0;

  tmb_tile dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ctl_channel        (ctl_channel),
    .ctl_slot_start     (ctl_slot_start),
    .ctl_rc_valid       (ctl_rc_valid),
    .ctl_rc_chunk_first (ctl_rc_chunk_first),
    .ctl_rc_pass_first  (ctl_rc_pass_first),
    .ctl_rc_pass        (ctl_rc_pass),
    .ctl_gr_valid       (ctl_gr_valid),
    .ctl_gr_chunk_first (ctl_gr_chunk_first),
    .ctl_gr_pass_first  (ctl_gr_pass_first),
    .ctl_gr_pass_last   (ctl_gr_pass_last),
    .ctl_gr_pass        (ctl_gr_pass),
    .in_rc_data         (in_rc_data),
    .in_rc_ckpt         (in_rc_ckpt),
    .in_param           (in_param),
    .in_gr_data         (in_gr_data),
    .out_gr_valid       (out_gr_valid),
    .out_gr_data        (out_gr_data),
    .out_par_valid      (out_par_valid),
    .out_par_data       (out_par_data),
    .bank0_ce           (bank0_ce),
    .bank0_we           (bank0_we),
    .bank0_addr         (bank0_addr),
    .bank0_wdata        (bank0_wdata),
    .bank0_rdata        (bank0_rdata),
    .bank1_ce           (bank1_ce),
    .bank1_we           (bank1_we),
    .bank1_addr         (bank1_addr),
    .bank1_wdata        (bank1_wdata),
    .bank1_rdata        (bank1_rdata)
  );

  fakeram_256x64 u_bank0_0 (
    .clk     (core_clk),
    .ce_in   (bank0_ce),
    .we_in   (bank0_we),
    .addr_in (bank0_addr),
    .wd_in   (bank0_wdata),
    .rd_out  (bank0_rdata)
  );

  fakeram_256x64 u_bank0_1 (
    .clk     (core_clk),
    .ce_in   (bank1_ce),
    .we_in   (bank1_we),
    .addr_in (bank1_addr),
    .wd_in   (bank1_wdata),
    .rd_out  (bank1_rdata)
  );

  // ==========================================================================
  // Streams of the case
  // ==========================================================================

  // Sequences 0 and 1 are the workload and sequence 2 the special operands,
  // with each beat's flags above its data bits
  localparam int SEQUENCES = 3;
  localparam int SPECIAL   = 2;

  logic [515:0] fwd    [SEQUENCES * FWD_BEATS];
  logic [771:0] rev    [SEQUENCES * REV_BEATS];
  logic [131:0] ckpt   [SEQUENCES * CKPT_BEATS];
  logic [515:0] grad   [SEQUENCES * GRAD_BEATS];
  logic [63:0]  params [SEQUENCES * PASSES * 32];

  string test_name;
  int    source = 0;
  int    tile   = 0;

  task automatic load_vectors();
    $readmemh("tests/cases/workload_fwd.hex", fwd);
    $readmemh("tests/cases/workload_rev.hex", rev);
    $readmemh("tests/cases/workload_ckpt.hex", ckpt);
    $readmemh("tests/cases/workload_grad.hex", grad);
    $readmemh("tests/cases/workload_params.hex", params);
    $readmemh("tests/cases/special_fwd.hex", fwd, SPECIAL * FWD_BEATS);
    $readmemh("tests/cases/special_rev.hex", rev, SPECIAL * REV_BEATS);
    $readmemh("tests/cases/special_ckpt.hex", ckpt, SPECIAL * CKPT_BEATS);
    $readmemh("tests/cases/special_grad.hex", grad, SPECIAL * GRAD_BEATS);
    $readmemh("tests/cases/special_params.hex", params, SPECIAL * PASSES * 32);
  endtask

  // Channel of the pass that this tile handles in cycle n, and its place in a beat
  function automatic int pass_channel(input int n);
    return 4 * tile + n;
  endfunction

  function automatic int half_of(input int n);
    return pass_channel(n) / 16;
  endfunction

  function automatic int lane_of(input int n);
    return pass_channel(n) % 16;
  endfunction

  // ==========================================================================
  // Parameters d = exp(w) and e = exp(u)
  // ==========================================================================

  // The checkpoint store computes {e, d} from the parameter beats, and the
  // tile receives the model's values of them
  function automatic logic [63:0] parameter_word(input int pass, input int n);
    return params[PASSES * 32 * source + 32 * pass + pass_channel(n)];
  endfunction

  // Inputs change a little after the clock edge. A process woken by the edge
  // may otherwise change an input before the design has sampled it.
  localparam realtime DRIVE_DELAY = 0.2;

  task automatic after_edge();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // ==========================================================================
  // Failures and finish
  // ==========================================================================

  int failures = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20) begin
      $display("FAIL %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d failures", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  longint tile_edge       = 0;
  longint watchdog_cycles = 25000;

  // Counted at the falling edge so that every process sees one number at a rising edge
  always @(negedge core_clk) begin
    tile_edge = tile_edge + 1;
    if (!finished && tile_edge > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", tile_edge));
      finish_run();
    end
  end

  // ==========================================================================
  // Expected results
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    longint      edge_number;
    int          pass;
    int          token;
    int          channel;
  } result_t;

  // Outputs are judged only once the first reset has acted, because a
  // netlist may start from any state
  bit      checking     = 1'b0;
  result_t gr_expected  [$];
  result_t par_expected [$];
  int      gr_received  = 0;
  int      par_received = 0;

  // An output is sampled at the second edge after the one that drives its
  // input, plus the latency, because the input register takes the first
  always @(posedge core_clk) begin
    if (checking && out_gr_valid === 1'b1) begin
      if (gr_expected.size() == 0) begin
        fail("gradient output with none expected");
      end else begin
        result_t item;
        item = gr_expected.pop_front();
        gr_received = gr_received + 1;
        if (out_gr_data !== item.data[31:0]) begin
          fail($sformatf("pass %0d token %0d channel %0d: {gv, gk} %h, expected %h",
                         item.pass, item.token, item.channel, out_gr_data, item.data[31:0]));
        end
        if (tile_edge != item.edge_number) begin
          fail($sformatf("pass %0d token %0d channel %0d: gradient after %0d cycles, expected %0d",
                         item.pass, item.token, item.channel,
                         tile_edge - item.edge_number + TILE_GRAD_LATENCY, TILE_GRAD_LATENCY));
        end
      end
    end else if (checking && out_gr_valid !== 1'b0 && core_rst_n === 1'b1) begin
      fail("out_gr_valid unknown");
    end

    if (checking && out_par_valid === 1'b1) begin
      if (par_expected.size() == 0) begin
        fail("parameter gradient with none expected");
      end else begin
        result_t item;
        item = par_expected.pop_front();
        par_received = par_received + 1;
        if (out_par_data !== item.data) begin
          fail($sformatf("pass %0d channel %0d: {gu, gw} %h, expected %h",
                         item.pass, item.channel, out_par_data, item.data));
        end
        if (tile_edge != item.edge_number) begin
          fail($sformatf("pass %0d channel %0d: parameter gradient after %0d cycles, expected %0d",
                         item.pass, item.channel, tile_edge - item.edge_number + TILE_PAR_LATENCY, TILE_PAR_LATENCY));
        end
      end
    end else if (checking && out_par_valid !== 1'b0 && core_rst_n === 1'b1) begin
      fail("out_par_valid unknown");
    end
  end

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
    ctl_channel        = '0;
    ctl_slot_start     = 1'b0;
    ctl_rc_valid       = 1'b0;
    ctl_rc_chunk_first = 1'b0;
    ctl_rc_pass_first  = 1'b0;
    ctl_rc_pass        = 1'b0;
    ctl_gr_valid       = 1'b0;
    ctl_gr_chunk_first = 1'b0;
    ctl_gr_pass_first  = 1'b0;
    ctl_gr_pass_last   = 1'b0;
    ctl_gr_pass        = 1'b0;
    in_rc_data         = 'x;
    in_rc_ckpt         = 'x;
    in_param           = 'x;
    in_gr_data         = 'x;
  endtask

  // Four cycles of one token. The recompute token runs ascending through its
  // chunk and the gradient token descending, so step s is token 64c + s and
  // 64c + 63 - s.
  task automatic drive_token(input bit slot_start, input job_token_t rc, input job_token_t gr);
    int rc_token;
    int gr_token;
    int beat;

    rc_token = 64 * rc.chunk + rc.step;
    gr_token = 64 * gr.chunk + 63 - gr.step;

    for (int n = 0; n < 4; n++) begin
      after_edge();
      ctl_channel    = 2'(n);
      ctl_slot_start = slot_start && (n == 0);

      ctl_rc_valid       = rc.valid;
      ctl_rc_pass        = 1'(rc.pass);
      ctl_rc_chunk_first = rc.valid && (rc.step == 0);
      ctl_rc_pass_first  = rc.valid && (rc.step == 0) && (rc.chunk == CHUNKS - 1);
      if (rc.valid) begin
        beat = FWD_BEATS * source + PASS_FWD * rc.pass + 128 * (CHUNKS - 1 - rc.chunk) + 2 * rc.step + half_of(n);
        in_rc_data = fwd[beat][32 * lane_of(n) +: 32];
        beat = CKPT_BEATS * source + PASS_CKPT * rc.pass + 16 + 16 * rc.chunk + pass_channel(n) / 2;
        in_rc_ckpt = (rc.step == 0) ? ckpt[beat][64 * (pass_channel(n) % 2) +: 64] : 'x;
        in_param   = (rc.step == 0 && rc.chunk == CHUNKS - 1) ? parameter_word(rc.pass, n) : 'x;
      end else begin
        in_rc_data = 'x;
        in_rc_ckpt = 'x;
        in_param   = 'x;
      end

      ctl_gr_valid       = gr.valid;
      ctl_gr_pass        = 1'(gr.pass);
      ctl_gr_chunk_first = gr.valid && (gr.step == 0);
      ctl_gr_pass_first  = gr.valid && (gr_token == 2047);
      ctl_gr_pass_last   = gr.valid && (gr_token == 0);
      if (gr.valid) begin
        result_t item;
        beat = REV_BEATS * source + PASS_FWD * gr.pass + 128 * (CHUNKS - 1 - gr.chunk) + 2 * gr.step + half_of(n);
        in_gr_data = rev[beat][48 * lane_of(n) +: 48];

        beat = GRAD_BEATS * source + PASS_GRAD * gr.pass + 128 * (CHUNKS - 1 - gr.chunk) + 2 * gr.step + half_of(n);
        item.data        = {32'h0, grad[beat][32 * lane_of(n) +: 32]};
        item.edge_number = tile_edge + 2 + TILE_GRAD_LATENCY;
        item.pass        = gr.pass;
        item.token       = gr_token;
        item.channel     = n;
        gr_expected.push_back(item);

        if (gr_token == 0) begin
          item.data        = grad[GRAD_BEATS * source + PASS_GRAD * gr.pass + PASS_FWD + n][64 * tile +: 64];
          item.edge_number = tile_edge + 2 + TILE_PAR_LATENCY;
          par_expected.push_back(item);
        end
      end else begin
        in_gr_data = 'x;
      end
    end
  endtask

  task automatic drive_bubbles(input int tokens);
    job_token_t none;
    none = '{valid: 1'b0, pass: 0, chunk: 0, step: 0};
    repeat (tokens) drive_token(1'b0, none, none);
  endtask

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  // Job j is pass j / 32, chunk 31 - j % 32. Slot k recomputes job k and
  // takes the gradient of job k - 1, and each side may get bubble tokens at
  // random. The gradient side leaves GR_PASS_GAP_TOKENS bubbles before the
  // first token of a later pass. A positive stop_token ends the schedule after
  // that many tokens, for a reset in mid-pass.
  task automatic run_schedule(input int passes, input int bubble_percent, input int stop_token);
    int jobs;
    int tokens;

    jobs   = CHUNKS * passes;
    tokens = 0;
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
          rc_done = rc_done + 1;
        end
        if (gap > 0) begin
          gap = gap - 1;
        end else if (gr_done < STEPS && $urandom_range(99) >= bubble_percent) begin
          gr = '{valid: 1'b1, pass: (slot - 1) / CHUNKS, chunk: CHUNKS - 1 - (slot - 1) % CHUNKS, step: gr_done};
          gr_done = gr_done + 1;
        end

        drive_token(first, rc, gr);
        first  = 1'b0;
        tokens = tokens + 1;
        if (stop_token > 0 && tokens >= stop_token) begin
          return;
        end
      end
    end

    // Drain
    drive_bubbles((TILE_PAR_LATENCY + 3) / 4 + 4);
    after_edge();
    drive_idle();
  endtask

  // ==========================================================================
  // Bank selects
  // ==========================================================================

  longint unsigned write_base [2];
  longint unsigned read_base  [2];
  longint unsigned select_base [2];

  task automatic selects_start();
    for (int bank = 0; bank < 2; bank++) begin
      select_base[bank] = tmb_sram_stats_pkg::selects[bank];
      write_base[bank]  = tmb_sram_stats_pkg::writes[bank];
      read_base[bank]   = tmb_sram_stats_pkg::reads[bank];
    end
  endtask

  // Each bank holds every other chunk, so it is written and read once for
  // each of that chunk's channel-tokens and selected for nothing else
  task automatic selects_check(input int passes);
    longint unsigned expected;
    expected = 64'(CHUNKS * passes / 2) * STEPS * 4;
    for (int bank = 0; bank < 2; bank++) begin
      longint unsigned selects;
      longint unsigned writes;
      longint unsigned reads;
      selects = tmb_sram_stats_pkg::selects[bank] - select_base[bank];
      writes  = tmb_sram_stats_pkg::writes[bank] - write_base[bank];
      reads   = tmb_sram_stats_pkg::reads[bank] - read_base[bank];
      if (writes != expected || reads != expected || selects != 2 * expected) begin
        fail($sformatf("bank %0d: %0d selects, %0d writes, %0d reads, expected %0d writes and %0d reads",
                       bank, selects, writes, reads, expected, expected));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic reset_tile(input int cycles);
    after_edge();
    core_rst_n = 1'b0;
    drive_idle();
    repeat (cycles) after_edge();
    core_rst_n = 1'b1;
    after_edge();
    checking = 1'b1;
  endtask

  task automatic check_complete(input int passes);
    if (gr_expected.size() != 0 || par_expected.size() != 0) begin
      fail($sformatf("%0d gradient and %0d parameter results missing", gr_expected.size(), par_expected.size()));
    end
    if (gr_received != passes * 2048 * 4 || par_received != passes * 4) begin
      fail($sformatf("%0d gradient and %0d parameter results received", gr_received, par_received));
    end
  endtask

  task automatic run_workload();
    reset_tile(4);
    selects_start();
    $display("FIGURE load_start_ns %0.3f", $realtime);
    run_schedule(PASSES, 0, 0);
    $display("FIGURE load_end_ns %0.3f", $realtime);
    check_complete(PASSES);
    selects_check(PASSES);
  endtask

  task automatic run_bubbles();
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    watchdog_cycles = 40000;
    reset_tile(4);
    selects_start();
    run_schedule(PASSES, 25, 0);
    check_complete(PASSES);
    selects_check(PASSES);
  endtask

  // The reset falls in the middle of pass 0 with tokens on both sides in
  // flight. Nothing of the first attempt may come out after it, and the
  // sequence of special operands follows.
  task automatic run_reset();
    watchdog_cycles = 32000;
    reset_tile(4);
    run_schedule(PASSES, 10, 64 * 9 + 23);
    reset_tile(3);
    gr_expected.delete();
    par_expected.delete();
    gr_received  = 0;
    par_received = 0;
    repeat (TILE_PAR_LATENCY + 8) begin
      @(posedge core_clk);
      if (out_gr_valid === 1'b1 || out_par_valid === 1'b1) begin
        fail("output after the reset from a token before it");
      end
    end
    source = SPECIAL;
    selects_start();
    run_schedule(PASSES, 0, 0);
    check_complete(PASSES);
    selects_check(PASSES);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    core_rst_n = 1'b0;
    drive_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("sequence=%d", source));
    $display("test %s, tile %0d, sequence %0d, core clock period %0.3f ns", test_name, tile, source, period_ns);

    load_vectors();

    case (test_name)
      "workload": run_workload();
      "bubbles":  run_bubbles();
      "reset":    run_reset();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
