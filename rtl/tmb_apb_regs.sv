// ============================================================================
// tmb_apb_regs.sv : APB3 registers and their core-domain half
// ============================================================================

module tmb_apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [7:0]  cfg_tile_enable,
  output logic [2:0]  cfg_irq_enable,
  output logic        bist_start,
  output logic        bist_pending,
  input  logic        engine_busy,
  input  logic        ckpt_held,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,
  input  logic        tlast_error,
  input  logic [2:0]  tlast_flags,
  input  logic [11:0] tlast_beat,
  input  logic        seq_done,
  input  logic [31:0] seq_count,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h544D_4202;

  // Register select, byte address bits 4:2
  localparam logic [2:0] SEL_ID         = 3'd0;
  localparam logic [2:0] SEL_CTRL       = 3'd1;
  localparam logic [2:0] SEL_STATUS     = 3'd2;
  localparam logic [2:0] SEL_BIST       = 3'd3;
  localparam logic [2:0] SEL_BIST_FAIL  = 3'd4;
  localparam logic [2:0] SEL_IRQ_STATUS = 3'd5;
  localparam logic [2:0] SEL_SEQ_COUNT  = 3'd6;
  localparam logic [2:0] SEL_TLAST_INFO = 3'd7;

  // Request {write, select, wdata[10:0]}, answer {error, rdata}; no
  // register takes more than eleven bits of a write
  localparam int REQ_WIDTH = 15;
  localparam int ANS_WIDTH = 33;

  // ==========================================================================
  // Resets, each seen in both domains
  // ==========================================================================

  logic apb_rst_n;
  logic apb_core_rst_n;
  logic core_own_rst_n;
  logic core_apb_rst_n;

  tmb_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .rst_n_out (apb_rst_n)
  );

  tmb_reset_sync u_apb_core_reset (
    .clk       (apb_pclk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (apb_core_rst_n)
  );

  tmb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_own_rst_n)
  );

  tmb_reset_sync u_core_apb_reset (
    .clk       (core_clk),
    .rst_n_in  (apb_presetn),
    .rst_n_out (core_apb_rst_n)
  );

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic                 request;
  logic [REQ_WIDTH-1:0] request_data;
  logic                 cdc_ready;
  logic                 cdc_done;
  logic [ANS_WIDTH-1:0] cdc_answer;
  logic                 core_request;
  logic [REQ_WIDTH-1:0] core_request_data;
  logic                 core_answer_strobe;
  logic [ANS_WIDTH-1:0] core_answer;

  tmb_cdc #(
    .REQ_WIDTH (REQ_WIDTH),
    .ANS_WIDTH (ANS_WIDTH)
  ) u_cdc (
    .a_clk        (apb_pclk),
    .a_rst_n      (apb_rst_n),
    .a_peer_rst_n (apb_core_rst_n),
    .a_ready      (cdc_ready),
    .a_req        (request),
    .a_req_data   (request_data),
    .a_done       (cdc_done),
    .a_ans_data   (cdc_answer),
    .a_dropped    (),
    .b_clk        (core_clk),
    .b_rst_n      (core_own_rst_n),
    .b_peer_rst_n (core_apb_rst_n),
    .b_req        (core_request),
    .b_req_data   (core_request_data),
    .b_ans        (core_answer_strobe),
    .b_ans_data   (core_answer)
  );

  // ==========================================================================
  // APB end: decode
  // ==========================================================================

  logic       in_transfer;
  logic       start;
  logic [2:0] select;
  logic       mapped;
  logic       read_only;
  logic       core_access;
  logic       core_in_reset;

  // A transfer starts at the first cycle with PSEL that belongs to no
  // transfer yet. This also takes one whose setup phase fell into the last
  // cycles of this block's reset, at the price of one wait state.
  assign start         = apb_psel && !in_transfer;
  assign select        = apb_paddr[4:2];
  assign mapped        = (apb_paddr[11:5] == 7'd0);
  assign core_in_reset = !apb_core_rst_n;

  always_comb begin
    case (select)
      SEL_ID:         read_only = 1'b1;
      SEL_STATUS:     read_only = 1'b1;
      SEL_BIST_FAIL:  read_only = 1'b1;
      SEL_SEQ_COUNT:  read_only = 1'b1;
      SEL_TLAST_INFO: read_only = 1'b1;
      default:        read_only = 1'b0;
    endcase
  end

  always_comb begin
    case (select)
      SEL_CTRL:       core_access = apb_pwrite;
      SEL_STATUS:     core_access = !apb_pwrite;
      SEL_BIST:       core_access = apb_pwrite;
      SEL_BIST_FAIL:  core_access = !apb_pwrite;
      SEL_IRQ_STATUS: core_access = 1'b1;
      SEL_SEQ_COUNT:  core_access = !apb_pwrite;
      SEL_TLAST_INFO: core_access = !apb_pwrite;
      default:        core_access = 1'b0;
    endcase
  end

  // ==========================================================================
  // APB end: registers and transfer control
  // ==========================================================================

  logic [7:0]  tile_enable;
  logic [2:0]  irq_enable;
  logic [31:0] ctrl_word;
  logic [31:0] local_data;
  logic        waiting;
  logic        issued;
  logic        resync_needed;
  logic        resync_issued;
  logic        resync_go;
  logic        access_go;

  assign ctrl_word  = {21'd0, irq_enable, tile_enable};
  assign local_data = (select == SEL_ID) ? ID_VALUE : ((select == SEL_CTRL) ? ctrl_word : 32'd0);

  // CTRL goes to the core end first whenever the crossing comes out of a reset
  assign resync_go = resync_needed && !resync_issued && cdc_ready && !core_in_reset;
  assign access_go = waiting && !issued && cdc_ready && !resync_needed && !core_in_reset;

  assign request      = resync_go || access_go;
  assign request_data = resync_go ? {1'b1, SEL_CTRL, ctrl_word[10:0]} : {apb_pwrite, select, apb_pwdata[10:0]};

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_prdata    <= 32'd0;
      apb_pready    <= 1'b0;
      apb_pslverr   <= 1'b0;
      in_transfer   <= 1'b0;
      tile_enable   <= 8'hFF;
      irq_enable    <= 3'd0;
      waiting       <= 1'b0;
      issued        <= 1'b0;
      resync_needed <= 1'b1;
      resync_issued <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      // Start of a transfer
      if (start) begin
        in_transfer <= 1'b1;
      end else if (apb_pready && apb_psel && apb_penable) begin
        in_transfer <= 1'b0;
      end

      if (start) begin
        if (!mapped || (apb_pwrite && read_only)) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'd0;
        end else if (!core_access) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : local_data;
        end else if (core_in_reset) begin
          apb_pready <= 1'b1;
          if (select == SEL_STATUS) begin
            apb_prdata <= 32'h0000_0020;
          end else begin
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end
        end else begin
          waiting <= 1'b1;
        end
      end

      // Core access in flight
      if (access_go) begin
        issued <= 1'b1;
      end

      // An access waiting in a core reset ends on the reset as this domain
      // sees it. The crossing's drop report would come a cycle later and can
      // be missed in the cycle in which the reset arrives.
      if (issued && cdc_done) begin
        waiting     <= 1'b0;
        issued      <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= cdc_answer[32];
        apb_prdata  <= (apb_pwrite || cdc_answer[32]) ? 32'd0 : cdc_answer[31:0];
        if ((select == SEL_CTRL) && !cdc_answer[32]) begin
          tile_enable <= apb_pwdata[7:0];
          irq_enable  <= apb_pwdata[10:8];
        end
      end else if (waiting && core_in_reset) begin
        waiting     <= 1'b0;
        issued      <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= 32'd0;
      end

      // CTRL resend
      if (core_in_reset) begin
        resync_needed <= 1'b1;
        resync_issued <= 1'b0;
      end else if (resync_go) begin
        resync_issued <= 1'b1;
      end else if (resync_issued && cdc_done) begin
        resync_needed <= 1'b0;
        resync_issued <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Core end
  // ==========================================================================

  logic        core_write;
  logic [2:0]  core_select;
  logic [10:0] core_wdata;
  logic [2:0]  irq_status;
  logic [2:0]  irq_events;
  logic [2:0]  irq_clear;
  logic        bist_done_before;
  logic        tlast_error_before;
  logic        bist_request;
  logic        bist_refused;
  logic        bist_decide;
  logic [2:0]  bist_wait;
  logic [31:0] core_status;
  logic [31:0] core_rdata;

  assign core_write  = core_request_data[14];
  assign core_select = core_request_data[13:11];
  assign core_wdata  = core_request_data[10:0];

  assign core_status = {26'd0, 1'b0, tlast_error, |bist_fail, bist_done, bist_busy, engine_busy};

  always_comb begin
    case (core_select)
      SEL_CTRL:       core_rdata = {21'd0, cfg_irq_enable, cfg_tile_enable};
      SEL_STATUS:     core_rdata = core_status;
      SEL_BIST:       core_rdata = 32'd0;
      SEL_BIST_FAIL:  core_rdata = {12'd0, bist_fail};
      SEL_IRQ_STATUS: core_rdata = {29'd0, irq_status};
      SEL_TLAST_INFO: core_rdata = {4'd0, tlast_beat, 13'd0, tlast_flags};
      default:        core_rdata = seq_count;
    endcase
  end

  // A BIST start is decided four cycles after the request, while
  // bist_pending holds the streams' accept low, so that a beat taken just
  // before the request has reached a buffer that ckpt_held and engine_busy see.
  assign bist_request = core_request && core_write && (core_select == SEL_BIST) && core_wdata[0];
  assign bist_refused = engine_busy || ckpt_held || bist_busy;
  assign bist_decide  = bist_pending && (bist_wait == 3'd3);

  assign core_answer_strobe = (core_request && !bist_request) || bist_decide;
  assign core_answer        = {bist_decide && bist_refused, core_rdata};

  always_ff @(posedge core_clk) begin
    if (!core_own_rst_n) begin
      bist_pending <= 1'b0;
      bist_wait    <= 3'd0;
      bist_start   <= 1'b0;
    end else begin
      bist_start <= bist_decide && !bist_refused;
      if (bist_request) begin
        bist_pending <= 1'b1;
        bist_wait    <= 3'd0;
      end else if (bist_pending) begin
        bist_wait <= bist_wait + 3'd1;
        if (bist_wait == 3'd4) begin
          bist_pending <= 1'b0;
        end
      end
    end
  end

  // Interrupts
  assign irq_events = {tlast_error && !tlast_error_before, bist_done && !bist_done_before, seq_done};
  assign irq_clear  = (core_request && core_write && (core_select == SEL_IRQ_STATUS)) ? core_wdata[2:0] : 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_own_rst_n) begin
      cfg_tile_enable    <= 8'hFF;
      cfg_irq_enable     <= 3'd0;
      irq_status         <= 3'd0;
      irq                <= 1'b0;
      bist_done_before   <= 1'b0;
      tlast_error_before <= 1'b0;
    end else begin
      bist_done_before   <= bist_done;
      tlast_error_before <= tlast_error;
      irq_status         <= (irq_status & ~irq_clear) | irq_events;
      irq                <= |(irq_status & cfg_irq_enable);
      if (core_request && core_write && (core_select == SEL_CTRL)) begin
        cfg_tile_enable <= core_wdata[7:0];
        cfg_irq_enable  <= core_wdata[10:8];
      end
    end
  end

endmodule
