// ============================================================================
// tmb_tlast_stop_tb.sv : no grad beat uses a beat at or after a TLAST error
// ============================================================================
// Interface of the Engine, section 3.6: after an offending transfer at edge E
// the offending beat and every beat accepted after it are never used, while
// results of tokens already in the tiles can still leave. The bench offers one
// sequence at full rate on fwd, rev and ckpt with grad_tready high, breaks the
// TLAST rule on one beat (+case=rev, fwd or ckpt), and checks each grad beat
// that leaves against the input beats it needs (section 3.3):
//   token beat g of pass p: rev beats 0 to g | 1 of the pass (the token's two
//     halves and every later token, through the reverse carry), fwd beats 0 to
//     g | 127 (its chunk and the chunks sent before it) and the pass's whole
//     checkpoint-stream pass (its parameters and checkpoints c to 31);
//   parameter-gradient beat of pass p: every beat of the pass on each stream.
// A beat is usable when it was transferred at or before E and is not the
// offending beat, so on each stream the usable beats are a prefix.
// In the ckpt case the checkpoint stream holds pass 1 until rev beat 1,000
// has been taken, and pass 1's beat 525 then carries an unexpected tlast
// while pass 0 runs. +beat=N moves the offending beat within its stream.
// The run also checks that the first grad beats of pass 0 leave, so that the
// check is not empty, and that every tready is low from E + 4.

`timescale 1ns/1ps

module tmb_tlast_stop_tb;

  import tmb_pkg::*;

  localparam int PASS_FWD  = 4096;
  localparam int PASS_CKPT = 528;
  localparam int PASS_GRAD = 4100;
  localparam int SEQ_FWD   = 2 * PASS_FWD;
  localparam int SEQ_CKPT  = 2 * PASS_CKPT;

  // ==========================================================================
  // Case
  // ==========================================================================

  string case_name;
  int    bad_fwd  = -1;
  int    bad_rev  = -1;
  int    bad_ckpt = -1;
  int    hold_ckpt_pass1 = 0;
  int    min_grad = 0;
  bit    trace = 1'b0;
  int    beat;

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "rev";
    end
    case (case_name)
      // Rev beat 1,004 of pass 0 (half 0 of a token of chunk 24)
      "rev":  begin bad_rev = 1004; min_grad = 900; end
      // Fwd beat 1,100 of pass 0 (half 0 of a token of chunk 23)
      "fwd":  begin bad_fwd = 1100; min_grad = 600; end
      // Checkpoint-stream beat 525 of pass 1 (checkpoint 31) with tlast
      "ckpt": begin bad_ckpt = PASS_CKPT + 525; hold_ckpt_pass1 = 1; min_grad = 900; end
      default: $fatal(1, "tmb_tlast_stop: unknown case %s", case_name);
    endcase
    if ($value$plusargs("beat=%d", beat)) begin
      if (bad_fwd >= 0) bad_fwd = beat;
      if (bad_rev >= 0) bad_rev = beat;
      if (bad_ckpt >= 0) bad_ckpt = beat;
    end
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n;
  logic apb_presetn;

  initial begin
    #0.25;
    forever begin
      #0.556 core_clk = 1'b1;
      #0.555 core_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 apb_pclk = 1'b1;
      #5.0 apb_pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                  fwd_tvalid;
  logic                  fwd_tready;
  logic [511:0]          fwd_tdata;
  logic                  fwd_tlast;
  logic                  rev_tvalid;
  logic                  rev_tready;
  logic [767:0]          rev_tdata;
  logic                  rev_tlast;
  logic                  ckpt_tvalid;
  logic                  ckpt_tready;
  logic [127:0]          ckpt_tdata;
  logic                  ckpt_tlast;
  logic                  ckpt_tuser;
  logic                  grad_tvalid;
  logic                  grad_tready;
  logic [511:0]          grad_tdata;
  logic                  grad_tlast;
  logic                  grad_tuser;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [11:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  irq;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  assign scan_in     = '0;
  assign grad_tready = 1'b1;

  tmb_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .fwd_tvalid  (fwd_tvalid),
    .fwd_tready  (fwd_tready),
    .fwd_tdata   (fwd_tdata),
    .fwd_tlast   (fwd_tlast),
    .rev_tvalid  (rev_tvalid),
    .rev_tready  (rev_tready),
    .rev_tdata   (rev_tdata),
    .rev_tlast   (rev_tlast),
    .ckpt_tvalid (ckpt_tvalid),
    .ckpt_tready (ckpt_tready),
    .ckpt_tdata  (ckpt_tdata),
    .ckpt_tlast  (ckpt_tlast),
    .ckpt_tuser  (ckpt_tuser),
    .grad_tvalid (grad_tvalid),
    .grad_tready (grad_tready),
    .grad_tdata  (grad_tdata),
    .grad_tlast  (grad_tlast),
    .grad_tuser  (grad_tuser),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tmb_apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0.3f ns: %s", $realtime, message);
      end
    end
  endtask

  // ==========================================================================
  // Senders
  // ==========================================================================

  // Beats are counted over the sequence; payloads are patterns of the beat
  // number, because only which beats leave is checked here.
  bit     running = 1'b0;
  longint edge_count = 0;
  int     fwd_sent  = 0;
  int     rev_sent  = 0;
  int     ckpt_sent = 0;
  longint error_edge = -1;
  int     fwd_usable  = SEQ_FWD;
  int     rev_usable  = SEQ_FWD;
  int     ckpt_usable = SEQ_CKPT;

  assign fwd_tvalid  = running && (fwd_sent < SEQ_FWD);
  assign rev_tvalid  = running && (rev_sent < SEQ_FWD);
  assign ckpt_tvalid = running && (ckpt_sent < SEQ_CKPT)
                    && !(hold_ckpt_pass1 && (ckpt_sent >= PASS_CKPT) && (rev_sent < 1000));

  assign fwd_tlast  = ((fwd_sent % PASS_FWD) == PASS_FWD - 1) ^ (fwd_sent == bad_fwd);
  assign rev_tlast  = ((rev_sent % PASS_FWD) == PASS_FWD - 1) ^ (rev_sent == bad_rev);
  assign ckpt_tlast = ((ckpt_sent % PASS_CKPT) == PASS_CKPT - 1) ^ (ckpt_sent == bad_ckpt);
  assign ckpt_tuser = (ckpt_sent % PASS_CKPT) < 16;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      fwd_tdata[32*w +: 32] = {16'h3C00 | 16'(fwd_sent[7:0]), 16'h3C00 | 16'(w)};
    end
    for (int w = 0; w < 16; w++) begin
      rev_tdata[48*w +: 48] = {16'h3C00 | 16'(rev_sent[7:0]), 16'h3C00 | 16'(w), 16'h3C00};
    end
    ckpt_tdata = {32'h3E80_0000, 32'h3F00_0000 | 32'(ckpt_sent), 32'h3E80_0000, 32'h3F00_0000};
  end

  always @(posedge core_clk) begin
    edge_count++;
    if (fwd_tvalid && fwd_tready) begin
      if (fwd_sent == bad_fwd) error_edge = edge_count;
      fwd_sent <= fwd_sent + 1;
    end
    if (rev_tvalid && rev_tready) begin
      if (rev_sent == bad_rev) error_edge = edge_count;
      rev_sent <= rev_sent + 1;
    end
    if (ckpt_tvalid && ckpt_tready) begin
      if (ckpt_sent == bad_ckpt) error_edge = edge_count;
      ckpt_sent <= ckpt_sent + 1;
    end
    // The usable prefix of each stream: beats transferred at or before E,
    // less the offending beat
    if (error_edge == edge_count) begin
      fwd_usable  = fwd_sent  + ((fwd_tvalid  && fwd_tready)  ? 1 : 0) - ((bad_fwd  >= 0) ? 1 : 0);
      rev_usable  = rev_sent  + ((rev_tvalid  && rev_tready)  ? 1 : 0) - ((bad_rev  >= 0) ? 1 : 0);
      ckpt_usable = ckpt_sent + ((ckpt_tvalid && ckpt_tready) ? 1 : 0) - ((bad_ckpt >= 0) ? 1 : 0);
      $display("%0.3f ns: offending transfer at edge %0d; usable beats fwd %0d, rev %0d, ckpt %0d",
               $realtime, edge_count, fwd_usable, rev_usable, ckpt_usable);
    end
    if (trace && error_edge >= 0 && edge_count <= error_edge + 6) begin
      $display("edge E + %0d: fwd %0d %0d/%0d, rev %0d %0d/%0d, ckpt %0d %0d/%0d, grad %0d", edge_count - error_edge,
               fwd_sent, fwd_tvalid, fwd_tready, rev_sent, rev_tvalid, rev_tready, ckpt_sent, ckpt_tvalid, ckpt_tready, grad_count);
    end
    // Section 3.6: every tready is low from E + 4
    if (error_edge >= 0 && edge_count >= error_edge + 4) begin
      if (fwd_tready || rev_tready || ckpt_tready) begin
        check(1'b0, $sformatf("a tready is high at E + %0d", edge_count - error_edge));
      end
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  int grad_count = 0;
  int last_token_beat = -1;
  int bad_grad = 0;

  always @(posedge core_clk) begin
    if (grad_tvalid && grad_tready) begin
      automatic int pass = grad_count / PASS_GRAD;
      automatic int beat = grad_count % PASS_GRAD;
      automatic int need_rev;
      automatic int need_fwd;
      automatic int need_ckpt;
      if (beat < PASS_FWD) begin
        need_rev  = pass * PASS_FWD + (beat | 1);
        need_fwd  = pass * PASS_FWD + (beat | 127);
        last_token_beat = grad_count;
      end else begin
        need_rev  = pass * PASS_FWD + PASS_FWD - 1;
        need_fwd  = pass * PASS_FWD + PASS_FWD - 1;
      end
      need_ckpt = pass * PASS_CKPT + PASS_CKPT - 1;
      if ((need_rev >= rev_usable) || (need_fwd >= fwd_usable) || (need_ckpt >= ckpt_usable)) begin
        bad_grad++;
        check(1'b0, $sformatf("grad beat %0d of pass %0d needs rev beat %0d, fwd beat %0d, ckpt beat %0d; usable are rev < %0d, fwd < %0d, ckpt < %0d",
                              beat, pass, need_rev, need_fwd, need_ckpt, rev_usable, fwd_usable, ckpt_usable));
      end else begin
        passed++;
      end
      grad_count <= grad_count + 1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] data;
  bit          error;
  longint      quiet;
  int          seen;

  initial begin
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    repeat (20) @(posedge core_clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Every tile, no interrupts
    u_apb.write(12'h004, 32'h0000_00FF, error);
    check(!error, "CTRL write refused");
    repeat (40) @(posedge apb_pclk);
    @(negedge core_clk);
    running = 1'b1;

    // Until the error and then until grad has been quiet for 4,000 cycles
    quiet = 0;
    seen  = 0;
    while (quiet < 4000 && edge_count < 60000) begin
      @(posedge core_clk);
      if (error_edge >= 0) begin
        quiet = (grad_count != seen) ? 0 : quiet + 1;
        seen  = grad_count;
      end
    end
    check(error_edge >= 0, "the offending beat was never transferred");
    check(quiet >= 4000, "grad still ran 60,000 cycles after the start");
    check(grad_count >= min_grad, $sformatf("only %0d grad beats left before the error", grad_count));

    u_apb.read(12'h008, data, error);
    check(!error && data[4], $sformatf("STATUS reads %h without tlast_error", data));

    $display("case %s: error at edge %0d, %0d grad beats, last token beat %0d, %0d beats need an unusable input beat",
             case_name, error_edge, grad_count, last_token_beat, bad_grad);
    $display("tmb_tlast_stop: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "TLAST stop bench failed");
    end
    $finish;
  end

endmodule
