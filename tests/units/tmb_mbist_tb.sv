// ============================================================================
// tmb_mbist_tb.sv : unit testbench of the memory BIST
// ============================================================================

`timescale 1ns/1ps

module tmb_mbist_tb;

  import tmb_sram_stats_pkg::*;

  localparam int BANKS         = 16;
  localparam int CKPTS         = 4;
  localparam int MARCH_SELECTS = 256 + 4 * 512 + 256;
  localparam int STAGES        = 4;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic        start;
  logic [7:0]  tile_enable;
  logic        busy;
  logic        done;
  logic [19:0] fail;
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wdata_bit;
  logic        bist_check;
  logic        bist_expect_bit;
  logic [19:0] bist_fail_in;

  tmb_mbist #(
    .STAGES (STAGES)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .tile_enable     (tile_enable),
    .busy            (busy),
    .done            (done),
    .fail            (fail),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata_bit  (bist_wdata_bit),
    .bist_check      (bist_check),
    .bist_expect_bit (bist_expect_bit),
    .bist_fail_in    (bist_fail_in)
  );

  // ==========================================================================
  // Column stages
  // ==========================================================================

  // Wired as in the top: column c holds tiles c and c + 4, its banks take
  // the broadcast from chain tap c + 1, and stage c returns the flags of
  // columns c to 3
  logic        chain_active     [STAGES + 1];
  logic        chain_ce         [STAGES + 1];
  logic        chain_we         [STAGES + 1];
  logic [7:0]  chain_addr       [STAGES + 1];
  logic        chain_wdata_bit  [STAGES + 1];
  logic        chain_check      [STAGES + 1];
  logic        chain_expect_bit [STAGES + 1];
  logic [15:0] stage_fail       [STAGES];
  logic [15:0] bank_fail;

  assign chain_active[0]     = bist_active;
  assign chain_ce[0]         = bist_ce;
  assign chain_we[0]         = bist_we;
  assign chain_addr[0]       = bist_addr;
  assign chain_wdata_bit[0]  = bist_wdata_bit;
  assign chain_check[0]      = bist_check;
  assign chain_expect_bit[0] = bist_expect_bit;

  for (genvar column = 0; column < STAGES; column++) begin : g_stage
    localparam int FLAGS = 4 * (STAGES - column);

    logic [FLAGS-1:0] fail_in;

    if (column == STAGES - 1) begin : g_last
      assign fail_in = {bank_fail[2*column + 9 -: 2], bank_fail[2*column +: 2]};
    end else begin : g_inner
      assign fail_in = {stage_fail[column + 1][FLAGS-5:0], bank_fail[2*column + 9 -: 2], bank_fail[2*column +: 2]};
    end

    if (FLAGS < 16) begin : g_high
      assign stage_fail[column][15:FLAGS] = '0;
    end

    tmb_bist_stage #(
      .FLAGS (FLAGS)
    ) u_stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_active      (chain_active[column]),
      .in_ce          (chain_ce[column]),
      .in_we          (chain_we[column]),
      .in_addr        (chain_addr[column]),
      .in_wdata_bit   (chain_wdata_bit[column]),
      .in_check       (chain_check[column]),
      .in_expect_bit  (chain_expect_bit[column]),
      .out_active     (chain_active[column + 1]),
      .out_ce         (chain_ce[column + 1]),
      .out_we         (chain_we[column + 1]),
      .out_addr       (chain_addr[column + 1]),
      .out_wdata_bit  (chain_wdata_bit[column + 1]),
      .out_check      (chain_check[column + 1]),
      .out_expect_bit (chain_expect_bit[column + 1]),
      .fail_in        (fail_in),
      .fail_out       (stage_fail[column][FLAGS-1:0])
    );

    assign bist_fail_in[2*column +: 2]     = stage_fail[0][4*column +: 2];
    assign bist_fail_in[2*column + 8 +: 2] = stage_fail[0][4*column + 2 +: 2];
  end

  // ==========================================================================
  // Banks and checkpoint SRAMs
  // ==========================================================================

  logic         func_ce    [20];
  logic         func_we    [20];
  logic [7:0]   func_addr  [20];
  logic [127:0] func_wdata [20];
  logic [127:0] func_rdata [20];
  logic         sram_ce    [20];
  logic         sram_we    [20];
  logic [7:0]   sram_addr  [20];
  logic [127:0] sram_wdata [20];
  logic [127:0] sram_rdata [20];
  logic [127:0] mux_rdata  [20];

  for (genvar index = 0; index < 20; index++) begin : g_mux
    localparam int WIDTH = (index < 16) ? 64 : 128;
    localparam int TAP = (index < 16) ? (index / 2) % 4 + 1 : 0;

    logic mux_fail;

    tmb_bank_mux #(
      .WIDTH (WIDTH)
    ) u_mux (
      .clk             (clk),
      .rst_n           (rst_n),
      .tile_enable     ((index < 16) ? tile_enable[index / 2] : 1'b1),
      .func_ce         (func_ce[index]),
      .func_we         (func_we[index]),
      .func_addr       (func_addr[index]),
      .func_wdata      (func_wdata[index][WIDTH-1:0]),
      .func_rdata      (func_rdata[index][WIDTH-1:0]),
      .bist_active     (chain_active[TAP]),
      .bist_ce         (chain_ce[TAP]),
      .bist_we         (chain_we[TAP]),
      .bist_addr       (chain_addr[TAP]),
      .bist_wdata_bit  (chain_wdata_bit[TAP]),
      .bist_check      (chain_check[TAP]),
      .bist_expect_bit (chain_expect_bit[TAP]),
      .bist_fail       (mux_fail),
      .sram_ce         (sram_ce[index]),
      .sram_we         (sram_we[index]),
      .sram_addr       (sram_addr[index]),
      .sram_wdata      (sram_wdata[index][WIDTH-1:0]),
      .sram_rdata      (mux_rdata[index][WIDTH-1:0])
    );

    if (index < 16) begin : g_narrow
      assign func_rdata[index][127:64] = '0;
      assign sram_wdata[index][127:64] = '0;
      assign bank_fail[index]          = mux_fail;
    end else begin : g_ckpt
      assign bist_fail_in[index] = mux_fail;
    end
  end

  // The models take their index from these instance names
  `define TMB_BANK(tile, bank) \
    tmb_sram_256x64 u_bank``tile``_``bank ( \
      .clk   (clk), \
      .ce    (sram_ce[2 * tile + bank]), \
      .we    (sram_we[2 * tile + bank]), \
      .addr  (sram_addr[2 * tile + bank]), \
      .wdata (sram_wdata[2 * tile + bank][63:0]), \
      .rdata (sram_rdata[2 * tile + bank][63:0]) \
    );

  `define TMB_CKPT(ckpt) \
    tmb_sram_256x128 u_ckpt``ckpt ( \
      .clk   (clk), \
      .ce    (sram_ce[16 + ckpt]), \
      .we    (sram_we[16 + ckpt]), \
      .addr  (sram_addr[16 + ckpt]), \
      .wdata (sram_wdata[16 + ckpt]), \
      .rdata (sram_rdata[16 + ckpt]) \
    );

  `TMB_BANK(0, 0)
  `TMB_BANK(0, 1)
  `TMB_BANK(1, 0)
  `TMB_BANK(1, 1)
  `TMB_BANK(2, 0)
  `TMB_BANK(2, 1)
  `TMB_BANK(3, 0)
  `TMB_BANK(3, 1)
  `TMB_BANK(4, 0)
  `TMB_BANK(4, 1)
  `TMB_BANK(5, 0)
  `TMB_BANK(5, 1)
  `TMB_BANK(6, 0)
  `TMB_BANK(6, 1)
  `TMB_BANK(7, 0)
  `TMB_BANK(7, 1)
  `TMB_CKPT(0)
  `TMB_CKPT(1)
  `TMB_CKPT(2)
  `TMB_CKPT(3)

  for (genvar index = 0; index < 16; index++) begin : g_rdata_high
    assign sram_rdata[index][127:64] = '0;
  end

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

  // Selects seen at the SRAM pins, to hold the models' own counters against
  longint unsigned pin_selects [20];
  longint unsigned pin_writes  [20];
  int              fault_index;
  logic            probe;
  bit              four_state;

  always @(posedge clk) begin
    for (int index = 0; index < 20; index++) begin
      if (sram_ce[index] === 1'b1) begin
        pin_selects[index]++;
        if (sram_we[index] === 1'b1) begin
          pin_writes[index]++;
        end
      end
    end
  end

  // Bit 0 of the last read of SRAM late_index is flipped in every test. Only
  // a tail long enough for the farthest column's flag to return catches it.
  int late_index;

  for (genvar index = 0; index < 20; index++) begin : g_late
    logic flip;

    assign flip             = (index == late_index) && (pin_selects[index] == MARCH_SELECTS) && g_mux[index].u_mux.active;
    assign mux_rdata[index] = sram_rdata[index] ^ 128'(flip);
  end

  // Bank gate enables as the top registers them for the BIST
  logic [7:0] bank_gate_open;
  int         closed_selects;

  always @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      bank_gate_open[tile] <= rst_n && chain_active[tile % 4 + 1] && tile_enable[tile];
    end
  end

  always @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if ((sram_ce[index] === 1'b1) && (bank_gate_open[index / 2] !== 1'b1)) begin
        closed_selects++;
      end
    end
  end

  task automatic clear_counts();
    for (int index = 0; index < 20; index++) begin
      pin_selects[index] = 0;
      pin_writes[index]  = 0;
    end
    tmb_sram_stats_pkg::clear();
  endtask

  function automatic logic [19:0] tested_mask(logic [7:0] tiles);
    logic [19:0] mask;
    for (int tile = 0; tile < 8; tile++) begin
      mask[2*tile]   = tiles[tile];
      mask[2*tile+1] = tiles[tile];
    end
    mask[19:16] = 4'hF;
    return mask;
  endfunction

  task automatic run_bist(input logic [7:0] tiles, input string name);
    logic [19:0] expected;
    logic [19:0] mask;
    int          cycles;

    clear_counts();
    closed_selects = 0;
    tile_enable    = tiles;
    mask           = tested_mask(tiles);
    expected       = '0;
    if ((fault_index >= 0) && mask[fault_index]) begin
      expected[fault_index] = 1'b1;
    end
    if ((late_index >= 0) && mask[late_index]) begin
      expected[late_index] = 1'b1;
    end

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(busy === 1'b1, {name, ": busy after start"});
    check(done === 1'b0, {name, ": done cleared at start"});

    // A second start while running must not restart the test
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    cycles = 101;
    while ((busy === 1'b1) && (cycles < 10000)) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles > MARCH_SELECTS && cycles < MARCH_SELECTS + 12 + 2 * STAGES, $sformatf("%s: ran %0d cycles", name, cycles));
    check(done === 1'b1, {name, ": done"});
    check(fail === expected, $sformatf("%s: fail %05h, expected %05h", name, fail, expected));

    for (int index = 0; index < 20; index++) begin
      check(selects[index] == pin_selects[index] && writes[index] == pin_writes[index] && reads[index] == pin_selects[index] - pin_writes[index],
            $sformatf("%s: model counters of SRAM %0d", name, index));
      if (mask[index]) begin
        check(pin_selects[index] == MARCH_SELECTS, $sformatf("%s: SRAM %0d selected %0d times", name, index, pin_selects[index]));
        check(pin_writes[index] == 5 * 256, $sformatf("%s: SRAM %0d written %0d times", name, index, pin_writes[index]));
      end else begin
        check(pin_selects[index] == 0, $sformatf("%s: disabled SRAM %0d selected", name, index));
      end
    end

    repeat (10) @(negedge clk);
    check(done === 1'b1 && busy === 1'b0 && bist_active === 1'b0, {name, ": idle after the test"});
    for (int tap = 1; tap <= STAGES; tap++) begin
      check(chain_active[tap] === 1'b0 && chain_ce[tap] === 1'b0, $sformatf("%s: stage %0d idle after the test", name, tap - 1));
    end
    check(closed_selects == 0, $sformatf("%s: %0d bank selects behind a closed gate", name, closed_selects));
  endtask

  // Functional port straight through after a test
  task automatic functional_access();
    logic [127:0] word;

    clear_counts();
    for (int index = 0; index < 20; index++) begin
      func_ce[index]    = 1'b1;
      func_we[index]    = 1'b1;
      func_addr[index]  = 8'(3 * index + 1);
      func_wdata[index] = {4{32'(index * 32'h01010101) ^ 32'hA5A50F0F}};
    end
    @(negedge clk);
    for (int index = 0; index < 20; index++) begin
      func_we[index] = 1'b0;
      if (four_state) begin
        check($isunknown(func_rdata[index]), $sformatf("read data of SRAM %0d known after a write", index));
      end
    end
    @(negedge clk);
    for (int index = 0; index < 20; index++) begin
      func_ce[index] = 1'b0;
    end
    for (int index = 0; index < 20; index++) begin
      word = {4{32'(index * 32'h01010101) ^ 32'hA5A50F0F}};
      if (index < 16) begin
        word[127:64] = '0;
      end
      if ((fault_index < 0) || (fault_index != index)) begin
        check(func_rdata[index] === word, $sformatf("functional read of SRAM %0d", index));
      end
      check(pin_selects[index] == 2, $sformatf("functional selects of SRAM %0d", index));
    end
    @(negedge clk);
    if (four_state) begin
      check($isunknown(func_rdata[3][63:0]), "read data known after a cycle without select");
    end
    clear_counts();
    repeat (5) @(negedge clk);
    for (int index = 0; index < 20; index++) begin
      check(pin_selects[index] == 0, $sformatf("SRAM %0d selected while idle", index));
    end

    // An unknown address with select spoils the whole array
    if (four_state) begin
      func_ce[17]   = 1'b1;
      func_addr[17] = 'x;
      @(negedge clk);
      func_addr[17] = 8'd52;
      @(negedge clk);
      func_ce[17] = 1'b0;
      check($isunknown(func_rdata[17]), "array kept after an unknown address");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    probe      = 1'bx;
    four_state = $isunknown(probe);
    if (!$value$plusargs("sram_fault=%d", fault_index)) begin
      fault_index = -1;
    end
    if (!$value$plusargs("late_fault=%d", late_index)) begin
      late_index = -1;
    end

    rst_n       = 1'b0;
    start       = 1'b0;
    tile_enable = 8'hFF;
    for (int index = 0; index < 20; index++) begin
      func_ce[index]    = 1'b0;
      func_we[index]    = 1'b0;
      func_addr[index]  = '0;
      func_wdata[index] = '0;
    end
    clear_counts();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(busy === 1'b0 && done === 1'b0 && fail === '0 && bist_active === 1'b0, "outputs after reset");

    run_bist(8'hFF, "all tiles");
    run_bist(8'b0010_0101, "tiles 0, 2 and 5");
    if (fault_index >= 0 && fault_index < 16) begin
      run_bist(~(8'd1 << (fault_index / 2)), "faulty tile disabled");
    end
    functional_access();
    run_bist(8'hFF, "all tiles again");

    // Reset in the middle of a test
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(busy === 1'b0 && done === 1'b0 && fail === '0 && bist_active === 1'b0, "outputs after reset mid-test");
    repeat (3) @(negedge clk);
    run_bist(8'hFF, "after reset");

    // Index rule of the models
    check(tmb_sram_stats_pkg::sram_index("top.dut.u_bank6_1.u_macro") == 13, "model index of a bank");
    check(tmb_sram_stats_pkg::sram_index("top.dut.\\u_ckpt2.u_macro ") == 18, "model index of a checkpoint SRAM");
    check(tmb_sram_stats_pkg::sram_index("top.dut.u_other") == -1, "model index of another instance");

    $display("tmb_mbist: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "BIST bench failed");
    end
    $finish;
  end

endmodule
