// ============================================================================
// tmb_apb_regs_tb.sv : unit testbench of the APB registers
// ============================================================================

`timescale 1ns/1ps

module tmb_apb_regs_tb;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_BIST       = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_SEQ_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_TLAST_INFO = 12'h01C;

  logic apb_pclk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_presetn;
  logic core_rst_n;

  initial begin
    #0.37;
    forever #5 apb_pclk = ~apb_pclk;
  end

  always #0.5555 core_clk = ~core_clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  cfg_tile_enable;
  logic [2:0]  cfg_irq_enable;
  logic        bist_start;
  logic        bist_pending;
  logic        engine_busy;
  logic        ckpt_held;
  logic        bist_busy;
  logic        bist_done;
  logic [19:0] bist_fail;
  logic        tlast_error;
  logic [2:0]  tlast_flags = 3'b101;
  logic [11:0] tlast_beat  = 12'hA5C;
  logic        seq_done;
  logic [31:0] seq_count;
  logic        irq;

  tmb_apb_regs dut (
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_tile_enable (cfg_tile_enable),
    .cfg_irq_enable  (cfg_irq_enable),
    .bist_start      (bist_start),
    .bist_pending    (bist_pending),
    .engine_busy     (engine_busy),
    .ckpt_held       (ckpt_held),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .tlast_error     (tlast_error),
    .tlast_flags     (tlast_flags),
    .tlast_beat      (tlast_beat),
    .seq_done        (seq_done),
    .seq_count       (seq_count),
    .irq             (irq)
  );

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

  // ==========================================================================
  // Core side model
  // ==========================================================================

  int          bist_starts = 0;
  int          bist_cycles = 0;
  logic [19:0] bist_result = 20'h0_0A05;
  logic [7:0]  tile_values [$];
  logic        start_seen_pending;

  // BIST of 400 cycles; bist_pending must cover the start
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (bist_start) begin
      bist_starts++;
      bist_busy   <= 1'b1;
      bist_done   <= 1'b0;
      bist_fail   <= '0;
      bist_cycles = 400;
    end else if (bist_busy) begin
      bist_cycles--;
      if (bist_cycles == 0) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= bist_result;
      end
    end
  end

  always @(posedge core_clk) begin
    if (bist_start) begin
      check(bist_pending, "bist_start without bist_pending");
    end
  end

  // Every value the core copy of tile_enable takes must have been written
  logic [7:0] tile_enable_before = 8'hFF;

  always @(posedge core_clk) begin
    if (dut.core_own_rst_n && (cfg_tile_enable !== tile_enable_before)) begin
      int found;
      found = 0;
      foreach (tile_values[index]) begin
        if (tile_values[index] == cfg_tile_enable) begin
          found = 1;
        end
      end
      check(found == 1, $sformatf("tile_enable took %02h, never written", cfg_tile_enable));
      tile_enable_before = cfg_tile_enable;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [31:0] read_data;
  logic        error;
  int          wait_cycles;
  bit          aborted;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    #0.2;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #0.2;
    apb_penable = 1'b1;
    wait_cycles = 0;
    aborted     = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 200) begin
        check(0, $sformatf("transfer to %03h never completed", address));
        aborted = 1;
        break;
      end
    end
    #0.2;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata  = 32'hBAD0_BAD0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error, input string what);
    if (address == ADDR_CTRL) begin
      tile_values.push_back(data[7:0]);
    end
    transfer(1'b1, address, data);
    check(!aborted && (error == expect_error), $sformatf("%s: error %0d", what, error));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input bit expect_error, input string what);
    transfer(1'b0, address, 32'h0);
    check(!aborted && (error == expect_error), $sformatf("%s: error %0d", what, error));
    if (!expect_error) begin
      check(read_data === expected, $sformatf("%s: read %08h, expected %08h", what, read_data, expected));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [11:0] unmapped [4] = '{12'h020, 12'h024, 12'h804, 12'hFFC};
  int          starts_before;

  initial begin
    apb_presetn = 1'b0;
    core_rst_n  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    engine_busy = 1'b0;
    ckpt_held   = 1'b0;
    tlast_error = 1'b0;
    seq_done    = 1'b0;
    seq_count   = 32'd0;
    tile_values.push_back(8'hFF);
    #40;
    apb_presetn = 1'b1;
    core_rst_n  = 1'b1;
    #100;

    // Register map
    read_register(ADDR_ID, 32'h544D_4202, 0, "ID");
    check(wait_cycles == 0, "ID read has wait states");
    read_register(ADDR_CTRL, 32'h0000_00FF, 0, "CTRL after reset");
    check(wait_cycles == 0, "CTRL read has wait states");
    check(cfg_tile_enable == 8'hFF && cfg_irq_enable == 3'd0, "core copy after reset");
    write_register(ADDR_CTRL, 32'h0000_0503, 0, "CTRL write");
    check(wait_cycles > 0, "CTRL write did not wait for the core");
    check(cfg_tile_enable == 8'h03 && cfg_irq_enable == 3'd5, "core copy after CTRL write");
    read_register(ADDR_CTRL, 32'h0000_0503, 0, "CTRL readback");
    write_register(ADDR_CTRL, 32'hFFFF_F7A5, 0, "CTRL write with upper bits");
    read_register(ADDR_CTRL, 32'h0000_07A5, 0, "CTRL upper bits dropped");

    foreach (unmapped[index]) begin
      read_register(unmapped[index], 32'h0, 1, $sformatf("read of unmapped %03h", unmapped[index]));
      check(wait_cycles == 0, "unmapped read has wait states");
      write_register(unmapped[index], 32'h1, 1, $sformatf("write of unmapped %03h", unmapped[index]));
    end

    // Byte offsets within a word are ignored
    read_register(ADDR_CTRL | 12'h002, 32'h0000_07A5, 0, "CTRL read at byte offset 2");

    // Writes to read-only registers are refused
    write_register(ADDR_ID, 32'h1234_5678, 1, "write of ID");
    check(wait_cycles == 0, "refused write has wait states");
    read_register(ADDR_ID, 32'h544D_4202, 0, "ID unchanged");
    write_register(ADDR_SEQ_COUNT, 32'h0, 1, "write of SEQ_COUNT");

    // TLAST record, read from the core side
    read_register(ADDR_TLAST_INFO, 32'h0A5C_0005, 0, "TLAST_INFO fields");
    check(wait_cycles > 0, "TLAST_INFO read did not wait for the core");
    write_register(ADDR_TLAST_INFO, 32'hFFFF_FFFF, 1, "write of TLAST_INFO");
    read_register(ADDR_TLAST_INFO, 32'h0A5C_0005, 0, "TLAST_INFO unchanged by a write");
    read_register(ADDR_BIST, 32'h0, 0, "BIST reads zero");

    // Status and counters
    seq_count   = 32'hCAFE_0042;
    engine_busy = 1'b1;
    read_register(ADDR_STATUS, 32'h0000_0001, 0, "STATUS busy");
    read_register(ADDR_SEQ_COUNT, 32'hCAFE_0042, 0, "SEQ_COUNT");

    // BIST start refused
    starts_before = bist_starts;
    write_register(ADDR_BIST, 32'h1, 1, "BIST start while busy");
    engine_busy = 1'b0;
    ckpt_held   = 1'b1;
    write_register(ADDR_BIST, 32'h1, 1, "BIST start with a checkpoint word held");
    ckpt_held = 1'b0;
    write_register(ADDR_BIST, 32'h0, 0, "BIST write of zero");
    core_cycles(10);
    check(bist_starts == starts_before, "refused BIST started");

    // BIST run, a second start while it runs, and its result
    write_register(ADDR_CTRL, 32'h0000_02FF, 0, "enable the bist_done interrupt");
    write_register(ADDR_BIST, 32'h1, 0, "BIST start");
    check(bist_starts == starts_before + 1, "BIST did not start once");
    write_register(ADDR_BIST, 32'h1, 1, "BIST start while BIST runs");
    read_register(ADDR_STATUS, 32'h0000_0002, 0, "STATUS bist_busy");
    core_cycles(420);
    read_register(ADDR_STATUS, 32'h0000_000C, 0, "STATUS bist_done and bist_fail");
    read_register(ADDR_BIST_FAIL, 32'h0000_0A05, 0, "BIST_FAIL");
    check(irq == 1'b1, "no interrupt on bist_done");
    read_register(ADDR_IRQ_STATUS, 32'h0000_0002, 0, "IRQ_STATUS bist_done");
    write_register(ADDR_IRQ_STATUS, 32'h2, 0, "IRQ_STATUS clear");
    core_cycles(3);
    check(irq == 1'b0, "interrupt stays after clear");

    // Sequence done and TLAST error interrupts
    write_register(ADDR_CTRL, 32'h0000_05FF, 0, "enable seq_done and tlast_error interrupts");
    @(posedge core_clk);
    #0.1;
    seq_done = 1'b1;
    @(posedge core_clk);
    #0.1;
    seq_done = 1'b0;
    core_cycles(3);
    check(irq == 1'b1, "no interrupt on seq_done");
    tlast_error = 1'b1;
    core_cycles(3);
    read_register(ADDR_IRQ_STATUS, 32'h0000_0005, 0, "IRQ_STATUS seq_done and tlast_error");
    read_register(ADDR_STATUS, 32'h0000_001C, 0, "STATUS tlast_error");
    write_register(ADDR_IRQ_STATUS, 32'h1, 0, "clear seq_done");
    read_register(ADDR_IRQ_STATUS, 32'h0000_0004, 0, "IRQ_STATUS after partial clear");
    write_register(ADDR_CTRL, 32'h0000_01FF, 0, "mask tlast_error");
    core_cycles(3);
    check(irq == 1'b0, "masked interrupt raised");

    // Core reset alone
    @(posedge core_clk);
    #0.1;
    core_rst_n  = 1'b0;
    tlast_error = 1'b0;
    core_cycles(2);
    #30;
    read_register(ADDR_STATUS, 32'h0000_0020, 0, "STATUS in core reset");
    check(wait_cycles == 0, "STATUS in core reset has wait states");
    read_register(ADDR_SEQ_COUNT, 32'h0, 1, "SEQ_COUNT in core reset");
    write_register(ADDR_CTRL, 32'h0000_01F0, 1, "CTRL write in core reset");
    write_register(ADDR_BIST, 32'h1, 1, "BIST start in core reset");
    read_register(ADDR_CTRL, 32'h0000_01FF, 0, "CTRL copy kept in core reset");
    read_register(ADDR_ID, 32'h544D_4202, 0, "ID in core reset");
    core_rst_n = 1'b1;
    wait (dut.apb_core_rst_n === 1'b1);
    read_register(ADDR_IRQ_STATUS, 32'h0, 0, "first access after core reset");
    check(cfg_tile_enable == 8'hFF && cfg_irq_enable == 3'd1, "CTRL not sent again after core reset");

    // Core reset in the middle of core accesses, at many points
    for (int trial = 0; trial < 40; trial++) begin
      logic [7:0] value;
      logic [7:0] copy_before;

      value = 8'($urandom);
      copy_before = dut.tile_enable;
      tile_values.push_back(value);
      fork
        transfer(1'b1, ADDR_CTRL, {24'd0, value});
        begin
          #($urandom_range(80));
          core_rst_n = 1'b0;
          #($urandom_range(20, 60));
          core_rst_n = 1'b1;
        end
      join
      check(!aborted, "access lost in a core reset");
      check(dut.tile_enable == (error ? copy_before : value), $sformatf("CTRL copy after a %s write", error ? "refused" : "completed"));
      wait (dut.apb_core_rst_n === 1'b1);
      read_register(ADDR_SEQ_COUNT, 32'hCAFE_0042, 0, "read after core reset");
      check(cfg_tile_enable == dut.tile_enable, "core copy differs from CTRL after core reset");
    end

    // APB reset alone during core traffic
    write_register(ADDR_CTRL, 32'h0000_0466, 0, "CTRL before APB reset");
    @(posedge core_clk);
    #0.1;
    seq_done = 1'b1;
    @(posedge core_clk);
    #0.1;
    seq_done = 1'b0;
    fork
      transfer(1'b0, ADDR_SEQ_COUNT, 32'h0);
      begin
        #($urandom_range(5, 25));
        apb_presetn = 1'b0;
        #40;
        apb_presetn = 1'b1;
      end
    join
    check(cfg_tile_enable == 8'h66, "core copy lost in an APB reset");
    read_register(ADDR_CTRL, 32'h0000_00FF, 0, "CTRL reset value after APB reset");
    read_register(ADDR_IRQ_STATUS, 32'h0000_0001, 0, "IRQ_STATUS kept in an APB reset");
    check(cfg_tile_enable == 8'hFF && cfg_irq_enable == 3'd0, "CTRL not sent again after APB reset");

    // APB reset in the middle of core accesses
    for (int trial = 0; trial < 20; trial++) begin
      logic [7:0] value;

      value = 8'($urandom);
      tile_values.push_back(value);
      fork
        transfer(1'b1, ADDR_CTRL, {24'd0, value});
        begin
          wait (apb_psel === 1'b1);
          #($urandom_range(80));
          apb_presetn = 1'b0;
          #($urandom_range(20, 60));
          apb_presetn = 1'b1;
        end
      join
      wait (dut.apb_rst_n === 1'b1);
      read_register(ADDR_CTRL, 32'h0000_00FF, 0, "CTRL after APB reset");
      read_register(ADDR_SEQ_COUNT, 32'hCAFE_0042, 0, "first core access after APB reset");
      check(cfg_tile_enable == 8'hFF, "core copy after APB reset");
    end

    // Transfers offered in the first cycle after each reset is released
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    #30;
    apb_presetn = 1'b1;
    read_register(ADDR_ID, 32'h544D_4202, 0, "ID read in the first cycle after APB reset");
    read_register(ADDR_SEQ_COUNT, 32'hCAFE_0042, 0, "core read right after APB reset");
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    #30;
    apb_presetn = 1'b1;
    read_register(ADDR_SEQ_COUNT, 32'hCAFE_0042, 0, "core read in the first cycle after APB reset");
    @(posedge apb_pclk);
    #1;
    core_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    transfer(1'b0, ADDR_SEQ_COUNT, 32'h0);
    check(!aborted && (error || (read_data == 32'hCAFE_0042)), "core read in the first cycle after core reset");
    read_register(ADDR_SEQ_COUNT, 32'hCAFE_0042, 0, "core read after core reset");

    core_cycles(20);
    $display("tmb_apb_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "register bench failed");
    end
    $finish;
  end

endmodule
