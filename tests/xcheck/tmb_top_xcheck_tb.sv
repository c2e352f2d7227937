// ============================================================================
// tmb_top_xcheck_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module tmb_top_xcheck_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime APB_PERIOD  = 10.0;

  localparam logic [11:0] REG_ID   = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n;
  logic apb_presetn;

  logic fwd_tready;
  logic rev_tready;
  logic ckpt_tready;
  logic grad_tvalid;
  logic grad_tlast;
  logic grad_tuser;
  logic irq;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  bit checking = 1'b0;
  int core_checks;
  int apb_checks;
  int unknowns;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2)  apb_pclk = ~apb_pclk;

  // Streams stay empty, the sink is always ready and test inputs are low
  tmb_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .fwd_tvalid  (1'b0),
    .fwd_tready  (fwd_tready),
    .fwd_tdata   ('0),
    .fwd_tlast   (1'b0),
    .rev_tvalid  (1'b0),
    .rev_tready  (rev_tready),
    .rev_tdata   ('0),
    .rev_tlast   (1'b0),
    .ckpt_tvalid (1'b0),
    .ckpt_tready (ckpt_tready),
    .ckpt_tdata  ('0),
    .ckpt_tlast  (1'b0),
    .ckpt_tuser  (1'b0),
    .grad_tvalid (grad_tvalid),
    .grad_tready (1'b1),
    .grad_tdata  (),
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
    .scan_in     ('0),
    .scan_out    ()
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

  // --------------------------------------------------------------------------
  // Checks on each clock's falling edge
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({fwd_tready, rev_tready, ckpt_tready, grad_tvalid, grad_tlast, grad_tuser, irq})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("XCHECK unknown at %0.3f ns: fwd_tready %b rev_tready %b ckpt_tready %b grad_tvalid %b grad_tlast %b grad_tuser %b irq %b",
                   $realtime, fwd_tready, rev_tready, ckpt_tready, grad_tvalid, grad_tlast, grad_tuser, irq);
        end
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("XCHECK unknown at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset, registers, idle
  // --------------------------------------------------------------------------

  // Checks start once both resets have been low for four cycles of the
  // slower clock, which covers both reset synchronizers
  initial begin
    logic [31:0] data;
    bit          error;

    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    checking = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #(0.3);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);

    u_apb.read(REG_ID, data, error);
    u_apb.write(REG_CTRL, 32'h0000_00FF, error);
    u_apb.read(REG_CTRL, data, error);
    repeat (200) @(posedge core_clk);

    $display("FIGURE xcheck_core_cycles %0d", core_checks);
    $display("FIGURE xcheck_apb_cycles %0d", apb_checks);
    $display("FIGURE xcheck_unknowns %0d", unknowns);
    if (core_checks == 0 || apb_checks == 0) $display("BENCH FAIL: no cycle was checked");
    else if (unknowns == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule
