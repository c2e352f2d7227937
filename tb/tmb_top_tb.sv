// ============================================================================
// tmb_top_tb.sv : self-checking testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module tmb_top_tb;

  import tmb_pkg::*;

  // ==========================================================================
  // Sizes and registers
  // ==========================================================================

  localparam int FWD_BEATS   = 8192;
  localparam int REV_BEATS   = 8192;
  localparam int CKPT_BEATS  = 1056;
  localparam int GRAD_BEATS  = 8200;
  localparam int PASS_FWD    = 4096;
  localparam int PASS_CKPT   = 528;
  localparam int PASS_GRAD   = 4100;
  localparam int CHUNK_GRAD  = 128;
  localparam int SEQUENCES   = 3;
  localparam int SRAMS       = 20;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_BIST       = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL  = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_SEQ_COUNT  = 12'h018;
  localparam logic [11:0] REG_TLAST_INFO = 12'h01C;

  localparam logic [31:0] ID_VALUE         = 32'h544D_4202;
  localparam logic [31:0] CTRL_RESET       = 32'h0000_00FF;
  localparam logic [31:0] CTRL_MASK        = 32'h0000_07FF;
  localparam logic [31:0] IRQ_EN_SEQ       = 32'h0000_0100;
  localparam logic [31:0] IRQ_EN_BIST      = 32'h0000_0200;
  localparam logic [31:0] IRQ_EN_TLAST     = 32'h0000_0400;
  localparam logic [31:0] STATUS_BUSY      = 32'h0000_0001;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h0000_0002;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h0000_0004;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h0000_0008;
  localparam logic [31:0] STATUS_TLAST     = 32'h0000_0010;
  localparam logic [31:0] STATUS_IN_RESET  = 32'h0000_0020;
  localparam logic [31:0] IRQ_SEQ_DONE     = 32'h0000_0001;
  localparam logic [31:0] IRQ_BIST_DONE    = 32'h0000_0002;
  localparam logic [31:0] IRQ_TLAST        = 32'h0000_0004;

  // Accesses per SRAM
  localparam longint BANK_WRITES_PER_SEQUENCE = 8192;
  localparam longint BANK_READS_PER_SEQUENCE  = 8192;
  localparam longint CKPT_WRITES_PER_SEQUENCE = 256;
  localparam longint CKPT_READS_PER_SEQUENCE  = 256;
  localparam longint BIST_WRITES              = 5 * 256;
  localparam longint BIST_READS               = 5 * 256;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  logic core_clk;
  logic apb_pclk;
  logic core_rst_n;
  logic apb_presetn;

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

  // apb_pclk starts at an unrelated phase, because the two clocks are asynchronous
  initial begin
    apb_pclk = 1'b0;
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
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;
  logic                  fwd_tuser_unused;
  logic                  rev_tuser_unused;

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;

  // Scan data toggles through every functional run. With scan_en low it must
  // change no result, which the functional constraints rely on when they time
  // scan_in for hold alone.
  initial scan_in = '0;

  always @(posedge core_clk) begin
    for (int bit_index = 0; bit_index < SCAN_PORTS; bit_index++)
      scan_in[bit_index] <= $urandom_range(1, 0);
  end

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Stream agents and APB master
  // ==========================================================================

  tmb_axis_source #(.WIDTH(512), .DEPTH(SEQUENCES * FWD_BEATS)) u_fwd (
    .clk    (core_clk),
    .tvalid (fwd_tvalid),
    .tready (fwd_tready),
    .tdata  (fwd_tdata),
    .tlast  (fwd_tlast),
    .tuser  (fwd_tuser_unused)
  );

  tmb_axis_source #(.WIDTH(768), .DEPTH(SEQUENCES * REV_BEATS)) u_rev (
    .clk    (core_clk),
    .tvalid (rev_tvalid),
    .tready (rev_tready),
    .tdata  (rev_tdata),
    .tlast  (rev_tlast),
    .tuser  (rev_tuser_unused)
  );

  tmb_axis_source #(.WIDTH(128), .DEPTH(SEQUENCES * CKPT_BEATS)) u_ckpt (
    .clk    (core_clk),
    .tvalid (ckpt_tvalid),
    .tready (ckpt_tready),
    .tdata  (ckpt_tdata),
    .tlast  (ckpt_tlast),
    .tuser  (ckpt_tuser)
  );

  tmb_axis_sink #(.WIDTH(512), .DEPTH(SEQUENCES * GRAD_BEATS)) u_grad (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (grad_tvalid),
    .tready (grad_tready),
    .tdata  (grad_tdata),
    .tlast  (grad_tlast),
    .tuser  (grad_tuser)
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
  // Failures and finish
  // ==========================================================================

  string test_name;
  int    failures = 0;
  bit    finished = 1'b0;

  task automatic note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 40) begin
      $display("FAIL %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    failures = failures + u_grad.errors + u_apb.timeouts;
    if (u_fwd.overflow || u_rev.overflow || u_ckpt.overflow) begin
      fail("a stream program overflowed");
    end
    if (u_grad.errors != 0) begin
      $display("grad: %0d beats differ from the expected ones", u_grad.errors);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d failures", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint core_cycle      = 0;
  longint watchdog_cycles = 30000;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!finished && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles: grad beat %0d of %0d, fwd %0d, rev %0d, ckpt %0d",
                     core_cycle, u_grad.position, u_grad.length, u_fwd.position, u_rev.position, u_ckpt.position));
      finish_run();
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  bit core_started     = 1'b0;
  bit apb_started      = 1'b0;
  int core_reset_edges = 0;

  // Nothing is taken or given from the first edge after core_rst_n falls
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_reset_edges > 0 && (fwd_tready !== 1'b0 || rev_tready !== 1'b0 || ckpt_tready !== 1'b0 || grad_tvalid !== 1'b0)) begin
        fail($sformatf("stream handshake active in core reset: tready %b%b%b, grad_tvalid %b",
                       fwd_tready, rev_tready, ckpt_tready, grad_tvalid));
      end
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
  end

  // grad_tlast and grad_tuser are payload, so they are checked with grad_tvalid by the sink
  always @(posedge core_clk) begin
    if (core_started && $isunknown({fwd_tready, rev_tready, ckpt_tready, grad_tvalid, irq})) begin
      fail("unknown control output in the core domain");
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_started && $isunknown({apb_pready, apb_pslverr})) begin
      fail("unknown control output in the APB domain");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Inputs change a little after the clock edge. A process woken by the edge
  // may otherwise change an input before the design has sampled it.
  localparam realtime DRIVE_DELAY = 0.2;

  // Both resets are held for at least four APB cycles and released just after an edge of their own clock
  task automatic power_up();
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    apb_cycles(5);
    apb_reset_release();
    core_reset_release();
    core_cycles(2);
    core_started = 1'b1;
    apb_started  = 1'b1;
  endtask

  task automatic start_run();
    power_up();
    apb_wait(REG_STATUS, STATUS_IN_RESET, 0, 20, "core domain ready");
  endtask

  // A core reset asserts at once, away from any edge, and releases at a core edge
  task automatic core_reset_assert();
    #0.3;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
  endtask

  // The APB master may start a transfer in the same cycle
  task automatic apb_reset_release();
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_presetn      = 1'b1;
    u_apb.aligned_at = $realtime;
  endtask

  // ==========================================================================
  // APB access
  // ==========================================================================

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    u_apb.write(address, data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    u_apb.read(address, data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // Polls a register until the masked value appears
  task automatic apb_wait(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int attempts, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      apb_read(address, data);
      if ((data & mask) === value) begin
        return;
      end
    end
    fail($sformatf("%s: register %h still %h", what, address, data));
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Sources 0 and 1 are the two workload sequences and source 2 the special
  // operands, with each beat's flags above its data bits. Only the workload
  // has expected beats for two tiles.
  localparam int SOURCES = 3;
  localparam int SPECIAL = 2;

  logic [515:0] fwd_file      [SOURCES * FWD_BEATS];
  logic [771:0] rev_file      [SOURCES * REV_BEATS];
  logic [131:0] ckpt_file     [SOURCES * CKPT_BEATS];
  logic [515:0] grad_file     [SOURCES * GRAD_BEATS];
  logic [515:0] two_tile_file [2 * GRAD_BEATS];

  localparam logic [7:0] TWO_TILES = 8'h21;

  task automatic load_vectors();
    $readmemh("tests/cases/workload_fwd.hex", fwd_file);
    $readmemh("tests/cases/workload_rev.hex", rev_file);
    $readmemh("tests/cases/workload_ckpt.hex", ckpt_file);
    $readmemh("tests/cases/workload_grad.hex", grad_file);
    $readmemh("tests/cases/two_tile_grad.hex", two_tile_file);
    $readmemh("tests/cases/special_fwd.hex", fwd_file, SPECIAL * FWD_BEATS);
    $readmemh("tests/cases/special_rev.hex", rev_file, SPECIAL * REV_BEATS);
    $readmemh("tests/cases/special_ckpt.hex", ckpt_file, SPECIAL * CKPT_BEATS);
    $readmemh("tests/cases/special_grad.hex", grad_file, SPECIAL * GRAD_BEATS);
  endtask

  int sequence_count = 0;
  int sequence_fwd_base  [SEQUENCES];
  int sequence_rev_base  [SEQUENCES];
  int sequence_ckpt_base [SEQUENCES];
  int sequence_grad_base [SEQUENCES];

  // Appends sequence 0 or 1 of the vectors to every stream's program and its
  // grad beats to the expected ones, for every tile or for tiles 0 and 5
  task automatic add_sequence(input int source, input logic [7:0] enables);
    int index;

    index = sequence_count;
    if (enables != 8'hFF && (enables != TWO_TILES || source == SPECIAL)) begin
      fail($sformatf("no expected beats of source %0d for tile_enable %h", source, enables));
    end
    sequence_fwd_base[index]  = u_fwd.length;
    sequence_rev_base[index]  = u_rev.length;
    sequence_ckpt_base[index] = u_ckpt.length;
    sequence_grad_base[index] = u_grad.length;

    for (int beat = FWD_BEATS * source; beat < FWD_BEATS * (source + 1); beat++) begin
      u_fwd.push(fwd_file[beat][511:0], fwd_file[beat][512], 1'b0);
      u_rev.push(rev_file[beat][767:0], rev_file[beat][768], 1'b0);
    end
    for (int beat = CKPT_BEATS * source; beat < CKPT_BEATS * (source + 1); beat++) begin
      u_ckpt.push(ckpt_file[beat][127:0], ckpt_file[beat][128], ckpt_file[beat][129]);
    end
    for (int beat = GRAD_BEATS * source; beat < GRAD_BEATS * (source + 1); beat++) begin
      logic [515:0] word;
      word = (enables == 8'hFF) ? grad_file[beat] : two_tile_file[beat];
      u_grad.push(word[511:0], word[512], word[513]);
    end

    sequence_count = sequence_count + 1;
  endtask

  function automatic int sequence_end(input int index);
    return sequence_grad_base[index] + GRAD_BEATS;
  endfunction

  // Waits until the sink has taken every grad beat up to the given position
  task automatic wait_grad(input int position);
    while (u_grad.position < position) begin
      @(posedge core_clk);
    end
  endtask

  // Streams may be held back to a beat limit, and all are released here
  task automatic release_streams();
    @(negedge core_clk);
    u_fwd.limit  = u_fwd.length;
    u_rev.limit  = u_rev.length;
    u_ckpt.limit = u_ckpt.length;
  endtask

  task automatic hold_streams();
    @(negedge core_clk);
    u_fwd.limit  = u_fwd.position;
    u_rev.limit  = u_rev.position;
    u_ckpt.limit = u_ckpt.position;
  endtask

  // Restarts every stream at the first beat of a sequence, as a sender does
  // after a core reset. A grad beat can still be transferred at the first
  // edge of the reset, so the partial output is dropped only after it.
  task automatic restart_streams(input int index);
    u_fwd.restart_to  = sequence_fwd_base[index];
    u_rev.restart_to  = sequence_rev_base[index];
    u_ckpt.restart_to = sequence_ckpt_base[index];
    u_fwd.restart     = 1'b1;
    u_rev.restart     = 1'b1;
    u_ckpt.restart    = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    u_grad.position = sequence_grad_base[index];
  endtask

  task automatic set_rates(input int gap_percent, input int stall_percent);
    u_fwd.gap_percent    = gap_percent;
    u_rev.gap_percent    = gap_percent;
    u_ckpt.gap_percent   = gap_percent;
    u_grad.stall_percent = stall_percent;
  endtask

  // ==========================================================================
  // SRAM selects
  // ==========================================================================

  longint unsigned select_base [SRAMS];
  longint unsigned write_base  [SRAMS];
  longint unsigned read_base   [SRAMS];
  longint unsigned write_expected [SRAMS];
  longint unsigned read_expected  [SRAMS];

  task automatic selects_start();
    for (int index = 0; index < SRAMS; index++) begin
      select_base[index]    = tmb_sram_stats_pkg::selects[index];
      write_base[index]     = tmb_sram_stats_pkg::writes[index];
      read_base[index]      = tmb_sram_stats_pkg::reads[index];
      write_expected[index] = 0;
      read_expected[index]  = 0;
    end
  endtask

  task automatic expect_sequence_accesses(input logic [7:0] enables);
    for (int tile = 0; tile < TILES; tile++) begin
      if (enables[tile]) begin
        for (int bank = 0; bank < 2; bank++) begin
          write_expected[2*tile + bank] += BANK_WRITES_PER_SEQUENCE;
          read_expected[2*tile + bank]  += BANK_READS_PER_SEQUENCE;
        end
      end
    end
    for (int ckpt = 16; ckpt < SRAMS; ckpt++) begin
      write_expected[ckpt] += CKPT_WRITES_PER_SEQUENCE;
      read_expected[ckpt]  += CKPT_READS_PER_SEQUENCE;
    end
  endtask

  task automatic expect_bist_accesses(input logic [7:0] enables);
    for (int index = 0; index < SRAMS; index++) begin
      if (index >= 16 || enables[index / 2]) begin
        write_expected[index] += BIST_WRITES;
        read_expected[index]  += BIST_READS;
      end
    end
  endtask

  // Every select must be one of the accesses counted for the run, and a
  // disabled tile's banks see none
  task automatic selects_check(input string what);
    for (int index = 0; index < SRAMS; index++) begin
      longint unsigned selects;
      longint unsigned writes;
      longint unsigned reads;
      selects = tmb_sram_stats_pkg::selects[index] - select_base[index];
      writes  = tmb_sram_stats_pkg::writes[index] - write_base[index];
      reads   = tmb_sram_stats_pkg::reads[index] - read_base[index];
      if (selects != write_expected[index] + read_expected[index] || writes != write_expected[index] || reads != read_expected[index]) begin
        fail($sformatf("%s: SRAM %0d has %0d selects (%0d writes, %0d reads), expected %0d writes and %0d reads",
                       what, index, selects, writes, reads, write_expected[index], read_expected[index]));
      end
    end
  endtask

  // Bank and checkpoint reads started in a core reset are never used, so
  // none may be selected then. A write already on its way may still land.
  task automatic selects_check_reset(input string what);
    for (int index = 0; index < SRAMS; index++) begin
      longint unsigned reads;
      reads = tmb_sram_stats_pkg::reads[index] - read_base[index];
      if (reads != 0) begin
        fail($sformatf("%s: SRAM %0d read %0d times in the core reset", what, index, reads));
      end
    end
    selects_start();
  endtask

  // ==========================================================================
  // Windows for power
  // ==========================================================================

  // The full-load window runs from the first grad beat of a sequence to the
  // first grad beat of the last chunk that leaves, because both sides of every
  // tile have work between them.
  task automatic print_window(input string name, input int first_beat, input int last_chunk_beat);
    $display("FIGURE %s_start_ns %0.3f", name, u_grad.arrival[first_beat]);
    $display("FIGURE %s_end_ns %0.3f", name, u_grad.arrival[last_chunk_beat]);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    longint first_end;
    longint second_end;

    watchdog_cycles = 40000;
    add_sequence(0, 8'hFF);
    add_sequence(1, 8'hFF);
    start_run();
    selects_start();

    release_streams();
    wait_grad(sequence_end(1));
    core_cycles(100);

    first_end  = u_grad.arrival_cycle[sequence_end(0) - 1];
    second_end = u_grad.arrival_cycle[sequence_end(1) - 1];
    $display("FIGURE cycles %0d", second_end - first_end);
    print_window("load", 0, sequence_end(1) - PASS_GRAD + PASS_FWD - CHUNK_GRAD);

    expect_sequence_accesses(8'hFF);
    expect_sequence_accesses(8'hFF);
    selects_check("workload");
    apb_expect(REG_SEQ_COUNT, 2);
    apb_expect(REG_STATUS, 0);
    apb_expect(REG_TLAST_INFO, 0);
  endtask

  // ==========================================================================
  // Run: registers, idle, two tiles
  // ==========================================================================

  task automatic check_registers();
    logic [31:0] data;

    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_ID | 12'h003, ID_VALUE);
    apb_expect(REG_CTRL, CTRL_RESET);
    apb_expect(REG_STATUS, 0);
    apb_expect(REG_BIST, 0);
    apb_expect(REG_BIST_FAIL, 0);
    apb_expect(REG_IRQ_STATUS, 0);
    apb_expect(REG_SEQ_COUNT, 0);
    apb_expect(REG_TLAST_INFO, 0);

    // Read and write fields
    apb_write(REG_CTRL, 32'hFFFF_F5A5);
    apb_expect(REG_CTRL, 32'hFFFF_F5A5 & CTRL_MASK);
    apb_write(REG_CTRL, 32'h0000_0000);
    apb_expect(REG_CTRL, 0);

    // Read-only and unmapped addresses
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_SEQ_COUNT, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_TLAST_INFO, 32'hFFFF_FFFF, 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_SEQ_COUNT, 0);
    apb_expect(REG_TLAST_INFO, 0);
    apb_read(12'h020, data, 1'b1);
    if (data !== 0) fail($sformatf("unmapped read gives %h with PSLVERR", data));
    apb_read(12'hFFC, data, 1'b1);
    apb_write(12'h800, 32'h1234_5678, 1'b1);

    // A BIST start of 0 does nothing
    apb_write(REG_BIST, 32'h0);
    apb_expect(REG_STATUS, 0);
  endtask

  task automatic run_idle_two_tiles();
    int idle_cycles;

    watchdog_cycles = 30000;
    add_sequence(0, TWO_TILES);
    start_run();
    check_registers();
    apb_write(REG_CTRL, 32'(TWO_TILES) | IRQ_EN_SEQ);
    selects_start();

    // Idle with clocks running and empty streams
    idle_cycles = 3000;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (idle_cycles) begin
      @(posedge core_clk);
      if (grad_tvalid || irq) fail("grad_tvalid or irq while idle");
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    selects_check("idle");

    // One sequence on tiles 0 and 5, which is not done after its first pass
    release_streams();
    wait_grad(PASS_GRAD + 200);
    apb_expect(REG_SEQ_COUNT, 0);
    apb_expect(REG_IRQ_STATUS, 0);
    if (irq !== 1'b0) fail("irq during the second pass");
    wait_grad(sequence_end(0));
    core_cycles(100);
    print_window("partial", 0, sequence_end(0) - PASS_GRAD + PASS_FWD - CHUNK_GRAD);
    expect_sequence_accesses(TWO_TILES);
    selects_check("two tiles");

    // Sequence-done interrupt
    if (irq !== 1'b1) fail("no irq after the sequence");
    apb_expect(REG_IRQ_STATUS, IRQ_SEQ_DONE);
    apb_expect(REG_SEQ_COUNT, 1);
    apb_write(REG_IRQ_STATUS, IRQ_SEQ_DONE);
    apb_expect(REG_IRQ_STATUS, 0);
    core_cycles(4);
    if (irq !== 1'b0) fail("irq still high after its status was cleared");
  endtask

  // ==========================================================================
  // Run: tile enables changed between sequences
  // ==========================================================================

  // Sequences on every tile, on two tiles and on every tile again follow each
  // other, and the select counts show that the two-tile sequence left the
  // other banks alone
  task automatic run_enables();
    watchdog_cycles = 62000;
    add_sequence(0, 8'hFF);
    add_sequence(1, TWO_TILES);
    add_sequence(0, 8'hFF);
    start_run();
    selects_start();

    // The next sequence is offered only once its enables are written
    @(negedge core_clk);
    u_fwd.limit  = sequence_fwd_base[1];
    u_rev.limit  = sequence_rev_base[1];
    u_ckpt.limit = sequence_ckpt_base[1];
    wait_grad(1);
    apb_write(REG_CTRL, 32'(TWO_TILES));
    @(negedge core_clk);
    u_fwd.limit  = sequence_fwd_base[2];
    u_rev.limit  = sequence_rev_base[2];
    u_ckpt.limit = sequence_ckpt_base[2];

    wait_grad(sequence_grad_base[1] + 1);
    apb_write(REG_CTRL, 32'hFF);
    release_streams();

    wait_grad(sequence_end(2));
    core_cycles(100);
    expect_sequence_accesses(8'hFF);
    expect_sequence_accesses(TWO_TILES);
    expect_sequence_accesses(8'hFF);
    selects_check("enables");
    apb_expect(REG_SEQ_COUNT, 3);
  endtask

  // ==========================================================================
  // Run: APB reset alone
  // ==========================================================================

  // The APB reset falls in the middle of a two-tile sequence while a CTRL
  // write is in its handshake. The running sequence keeps its two tiles, and
  // the next one runs on every tile with CTRL at its reset value, neither the
  // caught value nor a repeat of it.
  task automatic run_apb_reset();
    bit          error;
    bit          aborted;
    logic [31:0] unused;

    watchdog_cycles = 45000;
    add_sequence(0, TWO_TILES);
    add_sequence(1, 8'hFF);
    start_run();
    apb_write(REG_CTRL, 32'(TWO_TILES) | IRQ_EN_SEQ);
    selects_start();
    release_streams();

    wait_grad(1000);
    fork
      u_apb.transfer(1'b1, REG_CTRL, 32'h0F | IRQ_EN_SEQ, unused, error, aborted);
      begin
        apb_cycles(3);
        #1.3;
        apb_presetn = 1'b0;
        note("APB reset in mid-traffic");
      end
    join
    if (!aborted) fail($sformatf("CTRL write completed (pslverr %b) although the APB reset caught it", error));
    apb_cycles(5);
    apb_reset_release();

    // An APB-domain read in the first cycle after the release, then a core-domain one
    apb_expect(REG_CTRL, CTRL_RESET);
    apb_expect(REG_SEQ_COUNT, 0);
    apb_expect(REG_TLAST_INFO, 0);

    wait_grad(sequence_end(1));
    core_cycles(100);
    expect_sequence_accesses(TWO_TILES);
    expect_sequence_accesses(8'hFF);
    selects_check("APB reset");
    apb_expect(REG_SEQ_COUNT, 2);
    apb_expect(REG_IRQ_STATUS, IRQ_SEQ_DONE);
    if (irq !== 1'b0) fail("irq high although the APB reset cleared its enable");
  endtask

  // ==========================================================================
  // Run: reverse data held back by the sender
  // ==========================================================================

  // The next sequence's checkpoints and forward beats are offered, but its
  // reverse beats only after the running sequence's last grad beat, so the
  // running sequence must drain without them
  task automatic run_late_reverse();
    watchdog_cycles = 45000;
    add_sequence(0, 8'hFF);
    add_sequence(1, 8'hFF);
    start_run();
    selects_start();

    @(negedge core_clk);
    u_fwd.limit  = u_fwd.length;
    u_ckpt.limit = u_ckpt.length;
    u_rev.limit  = sequence_rev_base[1];
    wait_grad(sequence_end(0));
    @(negedge core_clk);
    u_rev.limit = u_rev.length;

    wait_grad(sequence_end(1));
    core_cycles(100);
    expect_sequence_accesses(8'hFF);
    expect_sequence_accesses(8'hFF);
    selects_check("late reverse");
  endtask

  // ==========================================================================
  // Run: checkpoints loaded ahead of the forward data
  // ==========================================================================

  // The sender loads all 1,056 checkpoint beats of a sequence before it
  // offers any of that sequence's forward or reverse beats
  task automatic run_ckpt_first();
    watchdog_cycles = 60000;
    add_sequence(1, 8'hFF);
    add_sequence(0, 8'hFF);
    start_run();
    selects_start();

    for (int index = 0; index < 2; index++) begin
      int cycles;

      @(negedge core_clk);
      u_ckpt.limit = u_ckpt.length;
      cycles = 0;
      while (u_ckpt.accepted < sequence_ckpt_base[index] + CKPT_BEATS && cycles < 25000) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end
      if (u_ckpt.accepted < sequence_ckpt_base[index] + CKPT_BEATS) begin
        fail($sformatf("sequence %0d: %0d of %0d checkpoint beats taken without its forward data",
                       index, u_ckpt.accepted - sequence_ckpt_base[index], CKPT_BEATS));
      end
      @(negedge core_clk);
      u_fwd.limit = sequence_fwd_base[index] + FWD_BEATS;
      u_rev.limit = sequence_rev_base[index] + REV_BEATS;
    end

    wait_grad(sequence_end(1));
    core_cycles(100);
    expect_sequence_accesses(8'hFF);
    expect_sequence_accesses(8'hFF);
    selects_check("checkpoints first");
  endtask

  // ==========================================================================
  // Run: random gaps and back-pressure
  // ==========================================================================

  // The second sequence holds the special operands
  task automatic run_stress();
    int gap_percent;
    int stall_percent;

    gap_percent   = 30;
    stall_percent = 55;
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    watchdog_cycles = 80000;
    add_sequence(0, 8'hFF);
    add_sequence(SPECIAL, 8'hFF);
    start_run();
    set_rates(gap_percent, stall_percent);
    selects_start();
    release_streams();

    wait_grad(sequence_end(1));
    core_cycles(100);
    expect_sequence_accesses(8'hFF);
    expect_sequence_accesses(8'hFF);
    selects_check("stress");
    apb_expect(REG_SEQ_COUNT, 2);
    apb_expect(REG_TLAST_INFO, 0);
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  // The core reset falls in mid-traffic while a CTRL write is in its
  // handshake. The sender keeps offering through the reset, restarted at the
  // first beat of pass 0, so each stream offers a beat in the first cycle
  // after the release.
  task automatic run_core_reset();
    bit          error;
    bit          aborted;
    int          ready_edges [3];
    logic [31:0] ctrl;
    logic [31:0] data;

    watchdog_cycles = 30000;
    add_sequence(0, 8'hFF);
    start_run();
    ctrl = 32'hFF | IRQ_EN_SEQ;
    apb_write(REG_CTRL, ctrl);
    release_streams();

    while (u_fwd.position < 900) @(posedge core_clk);
    apb_expect(REG_TLAST_INFO, 0);
    while (u_fwd.position < 1000) @(posedge core_clk);
    fork
      begin
        logic [31:0] unused;
        u_apb.transfer(1'b1, REG_CTRL, 32'h0F, unused, error, aborted);
      end
      begin
        apb_cycles(3);
        #2.7;
        core_reset_assert();
        note("core reset in mid-traffic");
        restart_streams(0);
        selects_start();
      end
    join
    if (aborted || !error) fail($sformatf("CTRL write caught by the core reset gave pslverr %b", error));

    // Accesses while the core is in reset
    apb_expect(REG_CTRL, ctrl);
    apb_expect(REG_STATUS, STATUS_IN_RESET);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_CTRL, 32'h0F, 1'b1);
    apb_write(REG_BIST, 32'h1, 1'b1);
    apb_read(REG_SEQ_COUNT, data, 1'b1);
    apb_write(REG_IRQ_STATUS, 32'h7, 1'b1);
    apb_read(REG_TLAST_INFO, data, 1'b1);
    if (data !== 0) fail($sformatf("TLAST_INFO read in the core reset gives %h with PSLVERR", data));
    apb_write(REG_TLAST_INFO, 32'hFFFF_FFFF, 1'b1);
    apb_expect(REG_CTRL, ctrl);

    selects_check_reset("mid-traffic reset");
    ready_edges = '{0, 0, 0};
    fork
      release_and_read("mid-traffic reset", 2);
      begin
        while (core_rst_n !== 1'b1) @(negedge core_clk);
        for (int edge_count = 1; edge_count <= 9; edge_count++) begin
          @(posedge core_clk);
          if (fwd_tready && ready_edges[0] == 0) ready_edges[0] = edge_count;
          if (rev_tready && ready_edges[1] == 0) ready_edges[1] = edge_count;
          if (ckpt_tready && ready_edges[2] == 0) ready_edges[2] = edge_count;
        end
      end
    join
    if (ready_edges[0] == 0 || ready_edges[1] == 0 || ready_edges[2] == 0) begin
      fail($sformatf("tready not high by the 8th edge after the core reset: fwd %0d, rev %0d, ckpt %0d",
                     ready_edges[0], ready_edges[1], ready_edges[2]));
    end

    // A core-domain access as soon as the core is out of reset
    apb_wait(REG_STATUS, STATUS_IN_RESET, 0, 20, "core domain after the reset");
    apb_expect(REG_SEQ_COUNT, 0);
    apb_expect(REG_IRQ_STATUS, 0);

    wait_grad(sequence_end(0));
    core_cycles(100);
    expect_sequence_accesses(8'hFF);
    selects_check("after the core reset");
    apb_expect(REG_SEQ_COUNT, 1);
    apb_expect(REG_IRQ_STATUS, IRQ_SEQ_DONE);
    apb_expect(REG_TLAST_INFO, 0);
    if (irq !== 1'b1) fail("no irq after the sequence");
  endtask

  // ==========================================================================
  // TLAST record expected from the ports
  // ==========================================================================

  localparam int FWD  = 0;
  localparam int REV  = 1;
  localparam int CKPT = 2;

  // Every transfer since the last core reset is numbered within its pass and
  // judged by the stream's tlast rule. The first edge with an offending
  // transfer gives the expected TLAST_INFO.
  longint      monitor_edge    = 0;
  int          pass_beat [3]   = '{0, 0, 0};
  longint      last_take [3]   = '{-1, -1, -1};
  longint      take_before [3] = '{-1, -1, -1};
  longint      take_after [3]  = '{-1, -1, -1};
  bit          record_due      = 1'b0;
  longint      record_edge     = -1;
  logic [2:0]  record_flags    = '0;
  logic [11:0] record_beat     = '0;
  int          offending_edges = 0;
  longint      irq_edge        = -1;
  bit          ready_fault     = 1'b0;

  always @(posedge core_clk) begin
    logic [2:0] take;
    logic [2:0] last;
    logic [2:0] offend;
    int         first_beat;
    int         length;
    longint     previous [3];

    monitor_edge = monitor_edge + 1;
    take = {ckpt_tvalid === 1'b1 && ckpt_tready === 1'b1, rev_tvalid === 1'b1 && rev_tready === 1'b1,
            fwd_tvalid === 1'b1 && fwd_tready === 1'b1};
    last = {ckpt_tlast, rev_tlast, fwd_tlast};

    if (core_rst_n !== 1'b1) begin
      pass_beat       = '{0, 0, 0};
      last_take       = '{-1, -1, -1};
      record_due      = 1'b0;
      record_edge     = -1;
      record_flags    = '0;
      record_beat     = '0;
      offending_edges = 0;
      irq_edge        = -1;
      ready_fault     = 1'b0;
    end else begin
      offend     = '0;
      first_beat = -1;
      previous   = last_take;
      for (int stream = 0; stream < 3; stream++) begin
        if (take[stream]) begin
          length         = (stream == CKPT) ? PASS_CKPT : PASS_FWD;
          offend[stream] = (last[stream] !== (pass_beat[stream] == length - 1));
          if (offend[stream] && first_beat < 0) first_beat = pass_beat[stream];
          if (record_due && take_after[stream] < 0) take_after[stream] = monitor_edge;
          last_take[stream] = monitor_edge;
          pass_beat[stream] = (pass_beat[stream] + 1) % length;
        end
      end

      if (offend != 3'b000) begin
        offending_edges = offending_edges + 1;
        if (!record_due) begin
          record_due   = 1'b1;
          record_edge  = monitor_edge;
          record_flags = offend;
          record_beat  = 12'(first_beat);
          take_before  = previous;
          take_after   = '{-1, -1, -1};
        end
      end

      // Every tready is low from the fourth edge after the first offending transfer
      if (record_due && monitor_edge - record_edge > 4 && (fwd_tready || rev_tready || ckpt_tready)) begin
        ready_fault = 1'b1;
      end

      // The edge that raised irq
      if (record_due && irq_edge < 0 && irq === 1'b1) begin
        irq_edge = monitor_edge - 1;
      end
    end
  end

  function automatic logic [31:0] record_value();
    return {4'd0, record_beat, 13'd0, record_flags};
  endfunction

  // ==========================================================================
  // Core reset release with back-to-back reads
  // ==========================================================================

  // TLAST_INFO is read back to back from before the release. Reads that start
  // while STATUS.core_in_reset is 1 get PSLVERR, and the first one after it
  // falls must be served normally with 0. A read starts every second apb_pclk
  // cycle, so releases with phase 1 and 2 between them put that read in the
  // first and in the second cycle after the fall.
  task automatic release_and_read(input string what, input int phase);
    logic [31:0] data;
    bit          error;
    int          refused;

    refused = 0;
    fork
      begin
        forever begin
          u_apb.read(REG_TLAST_INFO, data, error);
          if (!error || refused >= 40) break;
          if (data !== 0) fail($sformatf("%s: TLAST_INFO read in the core reset gives %h with PSLVERR", what, data));
          refused = refused + 1;
        end
      end
      begin
        apb_cycles(phase);
        core_reset_release();
      end
    join

    if (refused == 0) fail($sformatf("%s: no read started before the core reset ended", what));
    if (error) begin
      fail($sformatf("%s: TLAST_INFO still refused %0d reads after the core reset", what, refused));
    end else if (data !== 0) begin
      fail($sformatf("%s: first TLAST_INFO read after the core reset gives %h", what, data));
    end
    apb_expect(REG_STATUS, 0, STATUS_IN_RESET);
  endtask

  // ==========================================================================
  // Run: TLAST errors
  // ==========================================================================

  int inverted_stream [$];
  int inverted_beat [$];

  task automatic invert_last(input int stream, input int beat);
    case (stream)
      FWD:     u_fwd.last_flag[beat]  = !u_fwd.last_flag[beat];
      REV:     u_rev.last_flag[beat]  = !u_rev.last_flag[beat];
      default: u_ckpt.last_flag[beat] = !u_ckpt.last_flag[beat];
    endcase
  endtask

  // The flag of a beat is inverted for an error and restored before the
  // restart, so that the restarted streams are correct
  task automatic make_offending(input int stream, input int beat);
    invert_last(stream, beat);
    inverted_stream.push_back(stream);
    inverted_beat.push_back(beat);
  endtask

  task automatic restore_beats();
    while (inverted_stream.size() > 0) begin
      invert_last(inverted_stream.pop_back(), inverted_beat.pop_back());
    end
  endtask

  task automatic set_limits(input int fwd_limit, input int rev_limit, input int ckpt_limit);
    @(negedge core_clk);
    u_fwd.limit  = fwd_limit;
    u_rev.limit  = rev_limit;
    u_ckpt.limit = ckpt_limit;
  endtask

  // Waits until each stream has transferred every beat up to its limit
  task automatic wait_limits(input string what);
    for (int cycle = 0; cycle < 4000; cycle++) begin
      if (u_fwd.position >= u_fwd.limit && u_rev.position >= u_rev.limit && u_ckpt.position >= u_ckpt.limit) begin
        return;
      end
      @(posedge core_clk);
    end
    fail($sformatf("%s: streams stopped at fwd %0d, rev %0d, ckpt %0d before their limits", what,
                   u_fwd.position, u_rev.position, u_ckpt.position));
  endtask

  // STATUS is polled from before the offending transfer, and TLAST_INFO is
  // read in the transfer right after the first STATUS read that shows
  // tlast_error. The flags and beat given are those that the case sets up,
  // which the transfers seen at the ports must confirm.
  task automatic tlast_check(input string what, input logic [2:0] flags, input int beat, input int cycles);
    logic [31:0] status;
    longint      deadline;
    longint      irq_expected;

    status   = 0;
    deadline = core_cycle + cycles;
    while ((status & STATUS_TLAST) == 0 && core_cycle < deadline) begin
      apb_read(REG_STATUS, status);
      if ((status & STATUS_TLAST) != 0 && !record_due) begin
        fail($sformatf("%s: STATUS shows tlast_error before any offending transfer", what));
      end
    end
    if ((status & STATUS_TLAST) == 0) begin
      fail($sformatf("%s: no tlast_error in STATUS after %0d cycles", what, cycles));
    end
    apb_expect(REG_TLAST_INFO, record_value());

    if (!record_due) begin
      fail($sformatf("%s: the offending beat was never taken", what));
    end else if (record_flags !== flags || record_beat !== 12'(beat)) begin
      fail($sformatf("%s: the first offending edge has flags %b and beat %0d, not the %b and %0d set up",
                     what, record_flags, record_beat, flags, beat));
    end

    // Interrupt two edges after a fwd or rev transfer and three after a ckpt one
    core_cycles(60);
    irq_expected = record_edge + ((record_flags[1:0] != 2'b00) ? 2 : 3);
    if (irq !== 1'b1) begin
      fail($sformatf("%s: no irq", what));
    end else if (irq_edge != irq_expected) begin
      fail($sformatf("%s: irq rose at edge %0d, expected %0d", what, irq_edge - record_edge, irq_expected - record_edge));
    end
    apb_expect(REG_STATUS, STATUS_TLAST, STATUS_TLAST);
    apb_expect(REG_IRQ_STATUS, IRQ_TLAST);
  endtask

  // After the case's checks every tready must have stayed low, TLAST_INFO
  // still holds the first record, and a core reset with its accesses and
  // release follows. The senders may stop first or keep offering through it.
  task automatic tlast_reset(input string what, input bit mid_traffic, input int phase);
    logic [31:0] data;

    core_cycles(200);
    if (ready_fault) fail($sformatf("%s: tready high after the fourth edge past the bad beat", what));
    apb_expect(REG_TLAST_INFO, record_value());
    restore_beats();

    if (!mid_traffic) hold_streams();
    core_reset_assert();
    note(mid_traffic ? "core reset with the senders offering" : "core reset");
    u_fwd.limit  = 0;
    u_rev.limit  = 0;
    u_ckpt.limit = 0;
    restart_streams(0);
    selects_start();
    u_grad.ignore = 1'b0;
    apb_cycles(6);
    apb_expect(REG_STATUS, STATUS_IN_RESET);
    apb_read(REG_TLAST_INFO, data, 1'b1);
    if (data !== 0) fail($sformatf("%s: TLAST_INFO read in the core reset gives %h with PSLVERR", what, data));
    apb_write(REG_TLAST_INFO, 32'h0000_0000, 1'b1);
    selects_check_reset(what);

    release_and_read(what, phase);
    apb_wait(REG_STATUS, STATUS_IN_RESET, 0, 20, "core domain after the reset");
    apb_expect(REG_STATUS, 0, STATUS_TLAST);
    apb_expect(REG_IRQ_STATUS, 0);
    if (irq !== 1'b0) fail($sformatf("%s: irq high after the core reset", what));
  endtask

  task automatic tlast_start(input string what);
    note(what);
    u_grad.ignore = 1'b1;
  endtask

  // Each error is followed by a core reset and a restart at pass 0, and a
  // whole sequence follows the last one. Offending beats sit on the first and
  // last beat of a pass and in between, alone and in one edge with another
  // stream's.
  task automatic run_tlast_error();
    logic [31:0] data;

    watchdog_cycles = 60000;
    add_sequence(0, 8'hFF);
    start_run();
    apb_write(REG_CTRL, 32'hFF | IRQ_EN_TLAST);

    // Unexpected ckpt tlast on a parameter beat, then a write to IRQ_STATUS
    // and one to TLAST_INFO, which leave the record
    tlast_start("unexpected ckpt tlast");
    make_offending(CKPT, 20);
    release_streams();
    tlast_check("unexpected ckpt tlast", 3'b100, 20, 3000);
    apb_write(REG_IRQ_STATUS, IRQ_TLAST);
    apb_expect(REG_IRQ_STATUS, 0);
    apb_expect(REG_TLAST_INFO, record_value());
    apb_write(REG_TLAST_INFO, 32'hFFFF_FFFF, 1'b1);
    apb_expect(REG_TLAST_INFO, record_value());
    tlast_reset("unexpected ckpt tlast", 1'b0, 1);

    // Missing ckpt tlast at the end of pass 0's checkpoints, with no forward
    // data, then an APB reset alone, which leaves the record
    tlast_start("missing ckpt tlast");
    make_offending(CKPT, PASS_CKPT - 1);
    set_limits(0, 0, u_ckpt.length);
    tlast_check("missing ckpt tlast", 3'b100, PASS_CKPT - 1, 3000);
    apb_presetn = 1'b0;
    note("APB reset");
    apb_cycles(5);
    apb_reset_release();
    apb_expect(REG_TLAST_INFO, record_value());
    apb_expect(REG_STATUS, STATUS_TLAST, STATUS_TLAST | STATUS_IN_RESET);
    apb_expect(REG_CTRL, CTRL_RESET);
    core_cycles(4);
    if (irq !== 1'b0) fail("irq high after the APB reset cleared its enable");
    apb_write(REG_CTRL, 32'hFF | IRQ_EN_TLAST);
    tlast_reset("missing ckpt tlast", 1'b0, 2);

    // Unexpected fwd tlast at the full rate of a running pass, with no fwd
    // beat after it, then a core reset with the other senders offering
    tlast_start("unexpected fwd tlast");
    make_offending(FWD, 300);
    set_limits(301, u_rev.length, u_ckpt.length);
    tlast_check("unexpected fwd tlast", 3'b001, 300, 3000);
    if (take_after[FWD] >= 0) fail("unexpected fwd tlast: a fwd beat followed the offending one");
    tlast_reset("unexpected fwd tlast", 1'b1, 1);

    // Unexpected fwd tlast on the first beat of a pass
    tlast_start("fwd tlast on beat 0");
    make_offending(FWD, 0);
    release_streams();
    tlast_check("fwd tlast on beat 0", 3'b001, 0, 3000);
    tlast_reset("fwd tlast on beat 0", 1'b0, 2);

    // Back-to-back fwd transfers into the empty buffer, with no checkpoint
    tlast_start("fwd tlast in back-to-back transfers");
    make_offending(FWD, 1);
    set_limits(4, 0, 0);
    tlast_check("fwd tlast in back-to-back transfers", 3'b001, 1, 3000);
    if (take_before[FWD] != record_edge - 1 || take_after[FWD] != record_edge + 1) begin
      fail($sformatf("fwd tlast in back-to-back transfers: fwd transfers %0d edges before and %0d after the offending one",
                     record_edge - take_before[FWD], take_after[FWD] - record_edge));
    end
    tlast_reset("fwd tlast in back-to-back transfers", 1'b0, 1);

    // Missing fwd tlast on the last beat of pass 0
    tlast_start("missing fwd tlast");
    make_offending(FWD, PASS_FWD - 1);
    release_streams();
    tlast_check("missing fwd tlast", 3'b001, PASS_FWD - 1, 12000);
    tlast_reset("missing fwd tlast", 1'b0, 2);

    // Unexpected rev tlast, then a core reset with the other senders offering
    tlast_start("unexpected rev tlast");
    make_offending(REV, 77);
    release_streams();
    tlast_check("unexpected rev tlast", 3'b010, 77, 3000);
    tlast_reset("unexpected rev tlast", 1'b1, 1);

    // Missing rev tlast on the last beat of pass 0
    tlast_start("missing rev tlast");
    make_offending(REV, PASS_FWD - 1);
    release_streams();
    tlast_check("missing rev tlast", 3'b010, PASS_FWD - 1, 12000);
    tlast_reset("missing rev tlast", 1'b0, 2);

    // fwd and rev offend at one edge, and both again at later edges, which
    // change nothing
    tlast_start("fwd and rev tlast at one edge");
    set_limits(10, 3, PASS_CKPT);
    wait_limits("fwd and rev tlast at one edge");
    make_offending(FWD, 10);
    make_offending(FWD, 11);
    make_offending(REV, 3);
    make_offending(REV, 4);
    set_limits(12, 5, PASS_CKPT);
    tlast_check("fwd and rev tlast at one edge", 3'b011, 10, 3000);
    if (offending_edges < 2) fail("fwd and rev tlast at one edge: no offending transfer followed");
    tlast_reset("fwd and rev tlast at one edge", 1'b0, 1);

    // ckpt and fwd offend at one edge, and ckpt again at a later edge
    tlast_start("ckpt and fwd tlast at one edge");
    set_limits(2, 0, 20);
    wait_limits("ckpt and fwd tlast at one edge");
    make_offending(FWD, 2);
    make_offending(CKPT, 20);
    make_offending(CKPT, 21);
    set_limits(3, 0, 22);
    tlast_check("ckpt and fwd tlast at one edge", 3'b101, 2, 3000);
    if (offending_edges < 2) fail("ckpt and fwd tlast at one edge: no offending transfer followed");
    tlast_reset("ckpt and fwd tlast at one edge", 1'b1, 2);

    // rev and ckpt offend at one edge
    tlast_start("rev and ckpt tlast at one edge");
    set_limits(0, 2, 30);
    wait_limits("rev and ckpt tlast at one edge");
    make_offending(REV, 2);
    make_offending(CKPT, 30);
    set_limits(0, 3, 31);
    tlast_check("rev and ckpt tlast at one edge", 3'b110, 2, 3000);
    tlast_reset("rev and ckpt tlast at one edge", 1'b0, 1);

    release_streams();
    wait_grad(sequence_end(0));
    core_cycles(100);
    expect_sequence_accesses(8'hFF);
    selects_check("after the TLAST errors");
    apb_expect(REG_SEQ_COUNT, 1);
    apb_expect(REG_TLAST_INFO, 0);
    if (record_due) fail("an offending transfer in the sequence after the TLAST errors");
  endtask

  // ==========================================================================
  // Run: memory BIST
  // ==========================================================================

  longint first_ckpt_cycle = -1;

  always @(posedge core_clk) begin
    if (first_ckpt_cycle < 0 && ckpt_tvalid && ckpt_tready) begin
      first_ckpt_cycle = core_cycle;
    end
  end

  // Every SRAM that a BIST tests must see the whole of March C- in order,
  // and the banks of the other tiles nothing
  task automatic march_check(input logic [7:0] enables);
    for (int index = 0; index < SRAMS; index++) begin
      bit tested;
      tested = (index >= 16) || enables[index / 2];
      if (tested && tmb_sram_stats_pkg::march_steps[index] < tmb_sram_stats_pkg::MARCH_STEPS) begin
        fail($sformatf("BIST: SRAM %0d saw %0d accesses of March C-, expected %0d", index,
                       tmb_sram_stats_pkg::march_steps[index], tmb_sram_stats_pkg::MARCH_STEPS));
      end
      if (tested && tmb_sram_stats_pkg::march_errors[index] != 0) begin
        fail($sformatf("BIST: SRAM %0d has %0d accesses out of March C- order, first %s", index,
                       tmb_sram_stats_pkg::march_errors[index], tmb_sram_stats_pkg::march_report[index]));
      end
      if (!tested && tmb_sram_stats_pkg::march_steps[index] != 0) begin
        fail($sformatf("BIST: SRAM %0d of a disabled tile saw %0d accesses", index,
                       tmb_sram_stats_pkg::march_steps[index]));
      end
    end
    tmb_sram_stats_pkg::march_stop();
  endtask

  // A BIST on the given tiles' banks and the checkpoint store. Checkpoint
  // beats offered during the run must wait until it ends, which is at least
  // the 2,560 cycles of March C- after the start write, less the handshake.
  task automatic bist_run(input logic [7:0] enables, input logic [31:0] fail_bits, input int offered);
    longint started;

    apb_write(REG_CTRL, 32'(enables) | IRQ_EN_BIST);
    tmb_sram_stats_pkg::march_start();
    apb_write(REG_BIST, 32'h1);
    started = core_cycle;
    if (offered > 0) begin
      @(negedge core_clk);
      u_ckpt.limit = offered;
    end
    apb_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE);
    apb_wait(REG_STATUS, STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, 200, "BIST end");
    march_check(enables);
    apb_expect(REG_BIST_FAIL, fail_bits);
    apb_expect(REG_STATUS, (fail_bits != 0) ? STATUS_BIST_FAIL : 0, STATUS_BIST_FAIL);
    apb_expect(REG_IRQ_STATUS, IRQ_BIST_DONE);
    if (irq !== 1'b1) fail("no irq after the BIST");
    apb_write(REG_IRQ_STATUS, IRQ_BIST_DONE);
    core_cycles(4);
    if (irq !== 1'b0) fail("irq still high after the BIST status was cleared");

    if (offered > 0) begin
      while (u_ckpt.accepted < offered) @(posedge core_clk);
      if (first_ckpt_cycle < started + 2560 - 150) begin
        fail($sformatf("checkpoint beat taken %0d cycles after the BIST start", first_ckpt_cycle - started));
      end
    end
  endtask

  task automatic run_bist();
    watchdog_cycles = 35000;
    add_sequence(1, 8'hFF);
    start_run();
    selects_start();

    // The checkpoint store and tiles 0 to 3, then every SRAM while the
    // sender offers 20 checkpoint beats
    bist_run(8'h0F, 0, 0);
    bist_run(8'hFF, 0, 20);

    // BIST start with a checkpoint held, then during traffic
    core_cycles(10);
    apb_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
    apb_write(REG_BIST, 32'h1, 1'b1);
    release_streams();
    wait_grad(3000);
    apb_write(REG_BIST, 32'h1, 1'b1);
    apb_expect(REG_STATUS, STATUS_BUSY | STATUS_BIST_DONE, STATUS_BUSY | STATUS_BIST_BUSY | STATUS_BIST_DONE);

    wait_grad(sequence_end(0));
    core_cycles(100);
    expect_bist_accesses(8'h0F);
    expect_bist_accesses(8'hFF);
    expect_sequence_accesses(8'hFF);
    selects_check("BIST and sequence");
    apb_expect(REG_BIST_FAIL, 0);
    apb_expect(REG_STATUS, STATUS_BIST_DONE);
  endtask

  // A stuck bit set through the SRAM model's plusargs must show in BIST_FAIL.
  // A second BIST is then stopped by a core reset, with its start as the last
  // request that crossed to the core, and must not run again after the release.
  task automatic run_bist_fault();
    int fault_index;

    watchdog_cycles = 18000;
    if (!$value$plusargs("sram_fault=%d", fault_index)) begin
      fail("the fault run needs +sram_fault");
      return;
    end
    start_run();
    bist_run(8'hFF, 32'h1 << fault_index, 0);

    apb_write(REG_BIST, 32'h1);
    core_cycles(500);
    core_reset_assert();
    note("core reset during a BIST");
    apb_cycles(6);
    core_reset_release();
    selects_start();
    apb_wait(REG_STATUS, STATUS_IN_RESET, 0, 20, "core domain after the reset");
    core_cycles(3000);
    apb_expect(REG_STATUS, 0);
    apb_expect(REG_BIST_FAIL, 0);
    apb_expect(REG_IRQ_STATUS, 0);
    selects_check("after a BIST stopped by a core reset");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, core clock period %0.3f ns", test_name, period_ns);
    load_vectors();

    case (test_name)
      "workload":       run_workload();
      "idle_two_tiles": run_idle_two_tiles();
      "enables":        run_enables();
      "apb_reset":      run_apb_reset();
      "late_reverse":   run_late_reverse();
      "ckpt_first":     run_ckpt_first();
      "stress":         run_stress();
      "core_reset":     run_core_reset();
      "tlast_error":    run_tlast_error();
      "bist":           run_bist();
      "bist_fault":     run_bist_fault();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
