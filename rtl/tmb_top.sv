// ============================================================================
// tmb_top.sv : engine top level with tiles, memories and streams
// ============================================================================

module tmb_top
  import tmb_pkg::*;
(
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,

  // Forward stream
  input  logic                  fwd_tvalid,
  output logic                  fwd_tready,
  input  logic [511:0]          fwd_tdata,
  input  logic                  fwd_tlast,

  // Reverse stream
  input  logic                  rev_tvalid,
  output logic                  rev_tready,
  input  logic [767:0]          rev_tdata,
  input  logic                  rev_tlast,

  // Checkpoint stream
  input  logic                  ckpt_tvalid,
  output logic                  ckpt_tready,
  input  logic [127:0]          ckpt_tdata,
  input  logic                  ckpt_tlast,
  input  logic                  ckpt_tuser,

  // Gradient stream
  output logic                  grad_tvalid,
  input  logic                  grad_tready,
  output logic [511:0]          grad_tdata,
  output logic                  grad_tlast,
  output logic                  grad_tuser,

  // APB3
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  irq,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_n;

  tmb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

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
  logic [2:0]  tlast_flags;
  logic [11:0] tlast_beat;
  logic        seq_done;
  logic [31:0] seq_count;

  tmb_apb_regs u_regs (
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
    .engine_busy     (engine_busy || ckpt_held),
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
  // Sequencer
  // ==========================================================================

  localparam int OUT_DEPTH = 4;

  logic       hold;
  logic       accept;
  logic [2:0] fwd_count;
  logic [2:0] rev_count;
  logic       ckpt_tlast_error;
  logic [9:0] ckpt_tlast_beat;
  logic       staging_full;
  logic [1:0] param_full;
  logic       staging_taken;
  logic [1:0] param_taken;
  logic [3:0] out_count;
  logic       out_busy;
  logic       out_last_sent;
  logic       cap_gr_valid;
  logic [1:0] cap_gr_channel;
  logic       cap_par_valid;
  logic [1:0] cap_par_beat;
  logic       expect_gr_valid;
  logic       expect_par_valid;
  logic       results_fresh;
  logic       advance_early;
  logic [7:0] seq_tile_enable;
  logic       col_advance;
  logic [1:0] col_channel;
  logic       col_slot_start;
  logic       col_rc_valid;
  logic       col_rc_chunk_first;
  logic       col_rc_pass_first;
  logic       col_rc_pass;
  logic       col_gr_valid;
  logic       col_gr_chunk_first;
  logic       col_gr_pass_first;
  logic       col_gr_pass_last;
  logic       col_gr_pass;

  tmb_sequencer #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_sequencer (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cfg_tile_enable    (cfg_tile_enable),
    .bist_request       (bist_pending || bist_start),
    .bist_busy          (bist_busy),
    .hold               (hold),
    .accept             (accept),
    .engine_busy        (engine_busy),
    .seq_done           (seq_done),
    .seq_count          (seq_count),
    .tlast_error        (tlast_error),
    .tlast_flags        (tlast_flags),
    .tlast_beat         (tlast_beat),
    .fwd_count          (fwd_count),
    .rev_count          (rev_count),
    .fwd_beat           (fwd_tvalid && fwd_tready),
    .fwd_last           (fwd_tlast),
    .rev_beat           (rev_tvalid && rev_tready),
    .rev_last           (rev_tlast),
    .ckpt_tlast_error   (ckpt_tlast_error),
    .ckpt_beat          (ckpt_tlast_beat),
    .staging_full       (staging_full),
    .param_full         (param_full),
    .staging_taken      (staging_taken),
    .param_taken        (param_taken),
    .out_count          (out_count),
    .out_busy           (out_busy),
    .out_last_sent      (out_last_sent),
    .cap_gr_valid       (cap_gr_valid),
    .cap_gr_channel     (cap_gr_channel),
    .cap_par_valid      (cap_par_valid),
    .cap_par_beat       (cap_par_beat),
    .expect_gr_valid    (expect_gr_valid),
    .expect_par_valid   (expect_par_valid),
    .results_fresh      (results_fresh),
    .advance_early      (advance_early),
    .seq_tile_enable    (seq_tile_enable),
    .col_advance        (col_advance),
    .col_channel        (col_channel),
    .col_slot_start     (col_slot_start),
    .col_rc_valid       (col_rc_valid),
    .col_rc_chunk_first (col_rc_chunk_first),
    .col_rc_pass_first  (col_rc_pass_first),
    .col_rc_pass        (col_rc_pass),
    .col_gr_valid       (col_gr_valid),
    .col_gr_chunk_first (col_gr_chunk_first),
    .col_gr_pass_first  (col_gr_pass_first),
    .col_gr_pass_last   (col_gr_pass_last),
    .col_gr_pass        (col_gr_pass)
  );

  // ==========================================================================
  // Checkpoint store
  // ==========================================================================

  logic [3:0]        ckpt_ce;
  logic [3:0]        ckpt_we;
  logic [3:0][7:0]   ckpt_addr;
  logic [127:0]      ckpt_wdata;
  logic [3:0][127:0] ckpt_rdata;
  logic              ckpt_word_valid;
  logic [3:0]        ckpt_word_index;
  logic [127:0]      ckpt_word_data;
  logic              param_word_valid;
  logic              param_word_pass;
  logic [4:0]        param_word_channel;
  logic [63:0]       param_word_data;

  tmb_ckpt_store u_ckpt_store (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .accept             (accept),
    .bist_busy          (bist_busy),
    .ckpt_tvalid        (ckpt_tvalid),
    .ckpt_tready        (ckpt_tready),
    .ckpt_tdata         (ckpt_tdata),
    .ckpt_tlast         (ckpt_tlast),
    .ckpt_tuser         (ckpt_tuser),
    .mem_ce             (ckpt_ce),
    .mem_we             (ckpt_we),
    .mem_addr           (ckpt_addr),
    .mem_wdata          (ckpt_wdata),
    .mem_rdata          (ckpt_rdata),
    .ckpt_word_valid    (ckpt_word_valid),
    .ckpt_word_index    (ckpt_word_index),
    .ckpt_word_data     (ckpt_word_data),
    .param_word_valid   (param_word_valid),
    .param_word_pass    (param_word_pass),
    .param_word_channel (param_word_channel),
    .param_word_data    (param_word_data),
    .staging_full       (staging_full),
    .param_full         (param_full),
    .staging_taken      (staging_taken),
    .param_taken        (param_taken),
    .tlast_error        (ckpt_tlast_error),
    .tlast_beat         (ckpt_tlast_beat),
    .ckpt_held          (ckpt_held)
  );

  // ==========================================================================
  // Columns
  // ==========================================================================

  // Column i feeds tile i (south) and tile i + 4 (north)
  logic [7:0][1:0]  tile_ctl_channel;
  logic [7:0]       tile_ctl_slot_start;
  logic [7:0]       tile_ctl_rc_valid;
  logic [7:0]       tile_ctl_rc_chunk_first;
  logic [7:0]       tile_ctl_rc_pass_first;
  logic [7:0]       tile_ctl_rc_pass;
  logic [7:0]       tile_ctl_gr_valid;
  logic [7:0]       tile_ctl_gr_chunk_first;
  logic [7:0]       tile_ctl_gr_pass_first;
  logic [7:0]       tile_ctl_gr_pass_last;
  logic [7:0]       tile_ctl_gr_pass;
  logic [7:0][31:0] tile_in_rc_data;
  logic [7:0][63:0] tile_in_rc_ckpt;
  logic [7:0][63:0] tile_in_param;
  logic [7:0][47:0] tile_in_gr_data;
  logic [3:0]       column_fwd_tready;
  logic [3:0]       column_rev_tready;
  logic [3:0][2:0]  column_fwd_count;
  logic [3:0][2:0]  column_rev_count;

  for (genvar i = 0; i < 4; i++) begin : g_column
    logic [1:0][1:0]  ctl_channel;
    logic [1:0]       ctl_slot_start;
    logic [1:0]       ctl_rc_valid;
    logic [1:0]       ctl_rc_chunk_first;
    logic [1:0]       ctl_rc_pass_first;
    logic [1:0]       ctl_rc_pass;
    logic [1:0]       ctl_gr_valid;
    logic [1:0]       ctl_gr_chunk_first;
    logic [1:0]       ctl_gr_pass_first;
    logic [1:0]       ctl_gr_pass_last;
    logic [1:0]       ctl_gr_pass;
    logic [1:0][31:0] in_rc_data;
    logic [1:0][63:0] in_rc_ckpt;
    logic [1:0][63:0] in_param;
    logic [1:0][47:0] in_gr_data;

    tmb_column #(
      .COLUMN (i)
    ) u_column (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .accept             (accept),
      .fwd_tvalid         (fwd_tvalid),
      .fwd_tready         (column_fwd_tready[i]),
      .fwd_tdata          (fwd_tdata[128 * i +: 128]),
      .fwd_tlast          (fwd_tlast),
      .rev_tvalid         (rev_tvalid),
      .rev_tready         (column_rev_tready[i]),
      .rev_tdata          (rev_tdata[192 * i +: 192]),
      .rev_tlast          (rev_tlast),
      .fwd_count          (column_fwd_count[i]),
      .rev_count          (column_rev_count[i]),
      .advance            (col_advance),
      .tile_enable        ({seq_tile_enable[i + 4], seq_tile_enable[i]}),
      .channel            (col_channel),
      .slot_start         (col_slot_start),
      .rc_valid           (col_rc_valid),
      .rc_chunk_first     (col_rc_chunk_first),
      .rc_pass_first      (col_rc_pass_first),
      .rc_pass            (col_rc_pass),
      .gr_valid           (col_gr_valid),
      .gr_chunk_first     (col_gr_chunk_first),
      .gr_pass_first      (col_gr_pass_first),
      .gr_pass_last       (col_gr_pass_last),
      .gr_pass            (col_gr_pass),
      .ckpt_word_valid    (ckpt_word_valid),
      .ckpt_word_index    (ckpt_word_index),
      .ckpt_word_data     (ckpt_word_data),
      .param_word_valid   (param_word_valid),
      .param_word_pass    (param_word_pass),
      .param_word_channel (param_word_channel),
      .param_word_data    (param_word_data),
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
      .in_gr_data         (in_gr_data)
    );

    for (genvar t = 0; t < 2; t++) begin : g_tile
      assign tile_ctl_channel[i + 4 * t]        = ctl_channel[t];
      assign tile_ctl_slot_start[i + 4 * t]     = ctl_slot_start[t];
      assign tile_ctl_rc_valid[i + 4 * t]       = ctl_rc_valid[t];
      assign tile_ctl_rc_chunk_first[i + 4 * t] = ctl_rc_chunk_first[t];
      assign tile_ctl_rc_pass_first[i + 4 * t]  = ctl_rc_pass_first[t];
      assign tile_ctl_rc_pass[i + 4 * t]        = ctl_rc_pass[t];
      assign tile_ctl_gr_valid[i + 4 * t]       = ctl_gr_valid[t];
      assign tile_ctl_gr_chunk_first[i + 4 * t] = ctl_gr_chunk_first[t];
      assign tile_ctl_gr_pass_first[i + 4 * t]  = ctl_gr_pass_first[t];
      assign tile_ctl_gr_pass_last[i + 4 * t]   = ctl_gr_pass_last[t];
      assign tile_ctl_gr_pass[i + 4 * t]        = ctl_gr_pass[t];
      assign tile_in_rc_data[i + 4 * t]         = in_rc_data[t];
      assign tile_in_rc_ckpt[i + 4 * t]         = in_rc_ckpt[t];
      assign tile_in_param[i + 4 * t]           = in_param[t];
      assign tile_in_gr_data[i + 4 * t]         = in_gr_data[t];
    end
  end

  // Every slice holds the same control, so column 0 answers for the stream
  assign fwd_tready = column_fwd_tready[0];
  assign rev_tready = column_rev_tready[0];
  assign fwd_count  = column_fwd_count[0];
  assign rev_count  = column_rev_count[0];

  // ==========================================================================
  // Gradient output
  // ==========================================================================

  logic [7:0]       tile_out_gr_valid;
  logic [7:0][31:0] tile_out_gr_data;
  logic [7:0]       tile_out_par_valid;
  logic [7:0][63:0] tile_out_par_data;

  tmb_grad_out #(
    .DEPTH (OUT_DEPTH)
  ) u_grad_out (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .tile_enable    (seq_tile_enable),
    .tile_gr_data   (tile_out_gr_data),
    .tile_par_data  (tile_out_par_data),
    .cap_gr_valid   (cap_gr_valid),
    .cap_gr_channel (cap_gr_channel),
    .cap_par_valid  (cap_par_valid),
    .cap_par_beat   (cap_par_beat),
    .count          (out_count),
    .busy           (out_busy),
    .last_sent      (out_last_sent),
    .grad_tvalid    (grad_tvalid),
    .grad_tready    (grad_tready),
    .grad_tdata     (grad_tdata),
    .grad_tlast     (grad_tlast),
    .grad_tuser     (grad_tuser)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wdata_bit;
  logic        bist_check;
  logic        bist_expect_bit;
  logic [19:0] bist_fail_in;

  tmb_mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .tile_enable     (cfg_tile_enable),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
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
  // BIST column stages
  // ==========================================================================

  // The broadcast reaches column c's banks through c + 1 stages, and their
  // fail flags return the same way, so that no BIST wire spans more than one
  // column pitch. The checkpoint SRAMs beside the controller take it directly.
  logic [3:0]      column_active;
  logic [3:0]      column_ce;
  logic [3:0]      column_we;
  logic [3:0][7:0] column_addr;
  logic [3:0]      column_wdata_bit;
  logic [3:0]      column_check;
  logic [3:0]      column_expect_bit;
  logic [7:0][1:0] bank_fail;
  logic [15:0]     stage_fail0;
  logic [11:0]     stage_fail1;
  logic [7:0]      stage_fail2;
  logic [3:0]      stage_fail3;

  tmb_bist_stage #(
    .FLAGS (16)
  ) u_bist_stage0 (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .in_active      (bist_active),
    .in_ce          (bist_ce),
    .in_we          (bist_we),
    .in_addr        (bist_addr),
    .in_wdata_bit   (bist_wdata_bit),
    .in_check       (bist_check),
    .in_expect_bit  (bist_expect_bit),
    .out_active     (column_active[0]),
    .out_ce         (column_ce[0]),
    .out_we         (column_we[0]),
    .out_addr       (column_addr[0]),
    .out_wdata_bit  (column_wdata_bit[0]),
    .out_check      (column_check[0]),
    .out_expect_bit (column_expect_bit[0]),
    .fail_in        ({stage_fail1, bank_fail[4], bank_fail[0]}),
    .fail_out       (stage_fail0)
  );

  tmb_bist_stage #(
    .FLAGS (12)
  ) u_bist_stage1 (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .in_active      (column_active[0]),
    .in_ce          (column_ce[0]),
    .in_we          (column_we[0]),
    .in_addr        (column_addr[0]),
    .in_wdata_bit   (column_wdata_bit[0]),
    .in_check       (column_check[0]),
    .in_expect_bit  (column_expect_bit[0]),
    .out_active     (column_active[1]),
    .out_ce         (column_ce[1]),
    .out_we         (column_we[1]),
    .out_addr       (column_addr[1]),
    .out_wdata_bit  (column_wdata_bit[1]),
    .out_check      (column_check[1]),
    .out_expect_bit (column_expect_bit[1]),
    .fail_in        ({stage_fail2, bank_fail[5], bank_fail[1]}),
    .fail_out       (stage_fail1)
  );

  tmb_bist_stage #(
    .FLAGS (8)
  ) u_bist_stage2 (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .in_active      (column_active[1]),
    .in_ce          (column_ce[1]),
    .in_we          (column_we[1]),
    .in_addr        (column_addr[1]),
    .in_wdata_bit   (column_wdata_bit[1]),
    .in_check       (column_check[1]),
    .in_expect_bit  (column_expect_bit[1]),
    .out_active     (column_active[2]),
    .out_ce         (column_ce[2]),
    .out_we         (column_we[2]),
    .out_addr       (column_addr[2]),
    .out_wdata_bit  (column_wdata_bit[2]),
    .out_check      (column_check[2]),
    .out_expect_bit (column_expect_bit[2]),
    .fail_in        ({stage_fail3, bank_fail[6], bank_fail[2]}),
    .fail_out       (stage_fail2)
  );

  tmb_bist_stage #(
    .FLAGS (4)
  ) u_bist_stage3 (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .in_active      (column_active[2]),
    .in_ce          (column_ce[2]),
    .in_we          (column_we[2]),
    .in_addr        (column_addr[2]),
    .in_wdata_bit   (column_wdata_bit[2]),
    .in_check       (column_check[2]),
    .in_expect_bit  (column_expect_bit[2]),
    .out_active     (column_active[3]),
    .out_ce         (column_ce[3]),
    .out_we         (column_we[3]),
    .out_addr       (column_addr[3]),
    .out_wdata_bit  (column_wdata_bit[3]),
    .out_check      (column_check[3]),
    .out_expect_bit (column_expect_bit[3]),
    .fail_in        ({bank_fail[7], bank_fail[3]}),
    .fail_out       (stage_fail3)
  );

  // Stage 0 returns column c's flags as banks c_0, c_1, c+4_0, c+4_1
  for (genvar column = 0; column < 4; column++) begin : g_bank_fail
    assign bist_fail_in[2*column +: 2]     = stage_fail0[4*column +: 2];
    assign bist_fail_in[2*column + 8 +: 2] = stage_fail0[4*column + 2 +: 2];
  end

  // ==========================================================================
  // Tile clock gates
  // ==========================================================================

  // The enables are registered here, beside the gates, because the gate's
  // clock arrives ahead of the tile's registers. Reset holds every root gate
  // open so that each tile sees its reset and its release. A bank gate closes
  // at once in reset instead, because the tile's select registers clear only
  // a few edges later and the memories have no reset to take. The BIST term
  // is the column stage's copy of bist_active, because that column's banks
  // see the broadcast only after their stage.
  logic [7:0] root_enable;
  logic [7:0] bank_enable;
  logic [7:0] tile_clk;
  logic [7:0] bank_clk;

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 8; j++) begin
      root_enable[j] <= !rst_n || hold || (advance_early && seq_tile_enable[j]);
      bank_enable[j] <= rst_n && ((advance_early && seq_tile_enable[j]) || (column_active[j % 4] && cfg_tile_enable[j]));
    end
  end

  tmb_clock_gate u_root_gate0 (
    .clk         (core_clk),
    .enable      (root_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[0])
  );

  tmb_clock_gate u_bank_gate0 (
    .clk         (core_clk),
    .enable      (bank_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[0])
  );

  tmb_clock_gate u_root_gate1 (
    .clk         (core_clk),
    .enable      (root_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[1])
  );

  tmb_clock_gate u_bank_gate1 (
    .clk         (core_clk),
    .enable      (bank_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[1])
  );

  tmb_clock_gate u_root_gate2 (
    .clk         (core_clk),
    .enable      (root_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[2])
  );

  tmb_clock_gate u_bank_gate2 (
    .clk         (core_clk),
    .enable      (bank_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[2])
  );

  tmb_clock_gate u_root_gate3 (
    .clk         (core_clk),
    .enable      (root_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[3])
  );

  tmb_clock_gate u_bank_gate3 (
    .clk         (core_clk),
    .enable      (bank_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[3])
  );

  tmb_clock_gate u_root_gate4 (
    .clk         (core_clk),
    .enable      (root_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[4])
  );

  tmb_clock_gate u_bank_gate4 (
    .clk         (core_clk),
    .enable      (bank_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[4])
  );

  tmb_clock_gate u_root_gate5 (
    .clk         (core_clk),
    .enable      (root_enable[5]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[5])
  );

  tmb_clock_gate u_bank_gate5 (
    .clk         (core_clk),
    .enable      (bank_enable[5]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[5])
  );

  tmb_clock_gate u_root_gate6 (
    .clk         (core_clk),
    .enable      (root_enable[6]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[6])
  );

  tmb_clock_gate u_bank_gate6 (
    .clk         (core_clk),
    .enable      (bank_enable[6]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[6])
  );

  tmb_clock_gate u_root_gate7 (
    .clk         (core_clk),
    .enable      (root_enable[7]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[7])
  );

  tmb_clock_gate u_bank_gate7 (
    .clk         (core_clk),
    .enable      (bank_enable[7]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[7])
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [7:0][1:0]       bank_ce;
  logic [7:0][1:0]       bank_we;
  logic [7:0][1:0][7:0]  bank_addr;
  logic [7:0][1:0][63:0] bank_wdata;
  logic [7:0][1:0][63:0] bank_rdata;

  tmb_tile u_tile0 (
    .core_clk           (tile_clk[0]),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[TOP_CHAINS + 0 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 0 * TILE_CHAINS +: TILE_CHAINS]),
    .ctl_channel        (tile_ctl_channel[0]),
    .ctl_slot_start     (tile_ctl_slot_start[0]),
    .ctl_rc_valid       (tile_ctl_rc_valid[0]),
    .ctl_rc_chunk_first (tile_ctl_rc_chunk_first[0]),
    .ctl_rc_pass_first  (tile_ctl_rc_pass_first[0]),
    .ctl_rc_pass        (tile_ctl_rc_pass[0]),
    .ctl_gr_valid       (tile_ctl_gr_valid[0]),
    .ctl_gr_chunk_first (tile_ctl_gr_chunk_first[0]),
    .ctl_gr_pass_first  (tile_ctl_gr_pass_first[0]),
    .ctl_gr_pass_last   (tile_ctl_gr_pass_last[0]),
    .ctl_gr_pass        (tile_ctl_gr_pass[0]),
    .in_rc_data         (tile_in_rc_data[0]),
    .in_rc_ckpt         (tile_in_rc_ckpt[0]),
    .in_param           (tile_in_param[0]),
    .in_gr_data         (tile_in_gr_data[0]),
    .out_gr_valid       (tile_out_gr_valid[0]),
    .out_gr_data        (tile_out_gr_data[0]),
    .out_par_valid      (tile_out_par_valid[0]),
    .out_par_data       (tile_out_par_data[0]),
    .bank0_ce           (bank_ce[0][0]),
    .bank0_we           (bank_we[0][0]),
    .bank0_addr         (bank_addr[0][0]),
    .bank0_wdata        (bank_wdata[0][0]),
    .bank0_rdata        (bank_rdata[0][0]),
    .bank1_ce           (bank_ce[0][1]),
    .bank1_we           (bank_we[0][1]),
    .bank1_addr         (bank_addr[0][1]),
    .bank1_wdata        (bank_wdata[0][1]),
    .bank1_rdata        (bank_rdata[0][1])
  );

  tmb_tile u_tile1 (
    .core_clk           (tile_clk[1]),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[TOP_CHAINS + 1 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 1 * TILE_CHAINS +: TILE_CHAINS]),
    .ctl_channel        (tile_ctl_channel[1]),
    .ctl_slot_start     (tile_ctl_slot_start[1]),
    .ctl_rc_valid       (tile_ctl_rc_valid[1]),
    .ctl_rc_chunk_first (tile_ctl_rc_chunk_first[1]),
    .ctl_rc_pass_first  (tile_ctl_rc_pass_first[1]),
    .ctl_rc_pass        (tile_ctl_rc_pass[1]),
    .ctl_gr_valid       (tile_ctl_gr_valid[1]),
    .ctl_gr_chunk_first (tile_ctl_gr_chunk_first[1]),
    .ctl_gr_pass_first  (tile_ctl_gr_pass_first[1]),
    .ctl_gr_pass_last   (tile_ctl_gr_pass_last[1]),
    .ctl_gr_pass        (tile_ctl_gr_pass[1]),
    .in_rc_data         (tile_in_rc_data[1]),
    .in_rc_ckpt         (tile_in_rc_ckpt[1]),
    .in_param           (tile_in_param[1]),
    .in_gr_data         (tile_in_gr_data[1]),
    .out_gr_valid       (tile_out_gr_valid[1]),
    .out_gr_data        (tile_out_gr_data[1]),
    .out_par_valid      (tile_out_par_valid[1]),
    .out_par_data       (tile_out_par_data[1]),
    .bank0_ce           (bank_ce[1][0]),
    .bank0_we           (bank_we[1][0]),
    .bank0_addr         (bank_addr[1][0]),
    .bank0_wdata        (bank_wdata[1][0]),
    .bank0_rdata        (bank_rdata[1][0]),
    .bank1_ce           (bank_ce[1][1]),
    .bank1_we           (bank_we[1][1]),
    .bank1_addr         (bank_addr[1][1]),
    .bank1_wdata        (bank_wdata[1][1]),
    .bank1_rdata        (bank_rdata[1][1])
  );

  tmb_tile u_tile2 (
    .core_clk           (tile_clk[2]),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[TOP_CHAINS + 2 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 2 * TILE_CHAINS +: TILE_CHAINS]),
    .ctl_channel        (tile_ctl_channel[2]),
    .ctl_slot_start     (tile_ctl_slot_start[2]),
    .ctl_rc_valid       (tile_ctl_rc_valid[2]),
    .ctl_rc_chunk_first (tile_ctl_rc_chunk_first[2]),
    .ctl_rc_pass_first  (tile_ctl_rc_pass_first[2]),
    .ctl_rc_pass        (tile_ctl_rc_pass[2]),
    .ctl_gr_valid       (tile_ctl_gr_valid[2]),
    .ctl_gr_chunk_first (tile_ctl_gr_chunk_first[2]),
    .ctl_gr_pass_first  (tile_ctl_gr_pass_first[2]),
    .ctl_gr_pass_last   (tile_ctl_gr_pass_last[2]),
    .ctl_gr_pass        (tile_ctl_gr_pass[2]),
    .in_rc_data         (tile_in_rc_data[2]),
    .in_rc_ckpt         (tile_in_rc_ckpt[2]),
    .in_param           (tile_in_param[2]),
    .in_gr_data         (tile_in_gr_data[2]),
    .out_gr_valid       (tile_out_gr_valid[2]),
    .out_gr_data        (tile_out_gr_data[2]),
    .out_par_valid      (tile_out_par_valid[2]),
    .out_par_data       (tile_out_par_data[2]),
    .bank0_ce           (bank_ce[2][0]),
    .bank0_we           (bank_we[2][0]),
    .bank0_addr         (bank_addr[2][0]),
    .bank0_wdata        (bank_wdata[2][0]),
    .bank0_rdata        (bank_rdata[2][0]),
    .bank1_ce           (bank_ce[2][1]),
    .bank1_we           (bank_we[2][1]),
    .bank1_addr         (bank_addr[2][1]),
    .bank1_wdata        (bank_wdata[2][1]),
    .bank1_rdata        (bank_rdata[2][1])
  );

  tmb_tile u_tile3 (
    .core_clk           (tile_clk[3]),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[TOP_CHAINS + 3 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 3 * TILE_CHAINS +: TILE_CHAINS]),
    .ctl_channel        (tile_ctl_channel[3]),
    .ctl_slot_start     (tile_ctl_slot_start[3]),
    .ctl_rc_valid       (tile_ctl_rc_valid[3]),
    .ctl_rc_chunk_first (tile_ctl_rc_chunk_first[3]),
    .ctl_rc_pass_first  (tile_ctl_rc_pass_first[3]),
    .ctl_rc_pass        (tile_ctl_rc_pass[3]),
    .ctl_gr_valid       (tile_ctl_gr_valid[3]),
    .ctl_gr_chunk_first (tile_ctl_gr_chunk_first[3]),
    .ctl_gr_pass_first  (tile_ctl_gr_pass_first[3]),
    .ctl_gr_pass_last   (tile_ctl_gr_pass_last[3]),
    .ctl_gr_pass        (tile_ctl_gr_pass[3]),
    .in_rc_data         (tile_in_rc_data[3]),
    .in_rc_ckpt         (tile_in_rc_ckpt[3]),
    .in_param           (tile_in_param[3]),
    .in_gr_data         (tile_in_gr_data[3]),
    .out_gr_valid       (tile_out_gr_valid[3]),
    .out_gr_data        (tile_out_gr_data[3]),
    .out_par_valid      (tile_out_par_valid[3]),
    .out_par_data       (tile_out_par_data[3]),
    .bank0_ce           (bank_ce[3][0]),
    .bank0_we           (bank_we[3][0]),
    .bank0_addr         (bank_addr[3][0]),
    .bank0_wdata        (bank_wdata[3][0]),
    .bank0_rdata        (bank_rdata[3][0]),
    .bank1_ce           (bank_ce[3][1]),
    .bank1_we           (bank_we[3][1]),
    .bank1_addr         (bank_addr[3][1]),
    .bank1_wdata        (bank_wdata[3][1]),
    .bank1_rdata        (bank_rdata[3][1])
  );

  tmb_tile u_tile4 (
    .core_clk           (tile_clk[4]),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[TOP_CHAINS + 4 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 4 * TILE_CHAINS +: TILE_CHAINS]),
    .ctl_channel        (tile_ctl_channel[4]),
    .ctl_slot_start     (tile_ctl_slot_start[4]),
    .ctl_rc_valid       (tile_ctl_rc_valid[4]),
    .ctl_rc_chunk_first (tile_ctl_rc_chunk_first[4]),
    .ctl_rc_pass_first  (tile_ctl_rc_pass_first[4]),
    .ctl_rc_pass        (tile_ctl_rc_pass[4]),
    .ctl_gr_valid       (tile_ctl_gr_valid[4]),
    .ctl_gr_chunk_first (tile_ctl_gr_chunk_first[4]),
    .ctl_gr_pass_first  (tile_ctl_gr_pass_first[4]),
    .ctl_gr_pass_last   (tile_ctl_gr_pass_last[4]),
    .ctl_gr_pass        (tile_ctl_gr_pass[4]),
    .in_rc_data         (tile_in_rc_data[4]),
    .in_rc_ckpt         (tile_in_rc_ckpt[4]),
    .in_param           (tile_in_param[4]),
    .in_gr_data         (tile_in_gr_data[4]),
    .out_gr_valid       (tile_out_gr_valid[4]),
    .out_gr_data        (tile_out_gr_data[4]),
    .out_par_valid      (tile_out_par_valid[4]),
    .out_par_data       (tile_out_par_data[4]),
    .bank0_ce           (bank_ce[4][0]),
    .bank0_we           (bank_we[4][0]),
    .bank0_addr         (bank_addr[4][0]),
    .bank0_wdata        (bank_wdata[4][0]),
    .bank0_rdata        (bank_rdata[4][0]),
    .bank1_ce           (bank_ce[4][1]),
    .bank1_we           (bank_we[4][1]),
    .bank1_addr         (bank_addr[4][1]),
    .bank1_wdata        (bank_wdata[4][1]),
    .bank1_rdata        (bank_rdata[4][1])
  );

  tmb_tile u_tile5 (
    .core_clk           (tile_clk[5]),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[TOP_CHAINS + 5 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 5 * TILE_CHAINS +: TILE_CHAINS]),
    .ctl_channel        (tile_ctl_channel[5]),
    .ctl_slot_start     (tile_ctl_slot_start[5]),
    .ctl_rc_valid       (tile_ctl_rc_valid[5]),
    .ctl_rc_chunk_first (tile_ctl_rc_chunk_first[5]),
    .ctl_rc_pass_first  (tile_ctl_rc_pass_first[5]),
    .ctl_rc_pass        (tile_ctl_rc_pass[5]),
    .ctl_gr_valid       (tile_ctl_gr_valid[5]),
    .ctl_gr_chunk_first (tile_ctl_gr_chunk_first[5]),
    .ctl_gr_pass_first  (tile_ctl_gr_pass_first[5]),
    .ctl_gr_pass_last   (tile_ctl_gr_pass_last[5]),
    .ctl_gr_pass        (tile_ctl_gr_pass[5]),
    .in_rc_data         (tile_in_rc_data[5]),
    .in_rc_ckpt         (tile_in_rc_ckpt[5]),
    .in_param           (tile_in_param[5]),
    .in_gr_data         (tile_in_gr_data[5]),
    .out_gr_valid       (tile_out_gr_valid[5]),
    .out_gr_data        (tile_out_gr_data[5]),
    .out_par_valid      (tile_out_par_valid[5]),
    .out_par_data       (tile_out_par_data[5]),
    .bank0_ce           (bank_ce[5][0]),
    .bank0_we           (bank_we[5][0]),
    .bank0_addr         (bank_addr[5][0]),
    .bank0_wdata        (bank_wdata[5][0]),
    .bank0_rdata        (bank_rdata[5][0]),
    .bank1_ce           (bank_ce[5][1]),
    .bank1_we           (bank_we[5][1]),
    .bank1_addr         (bank_addr[5][1]),
    .bank1_wdata        (bank_wdata[5][1]),
    .bank1_rdata        (bank_rdata[5][1])
  );

  tmb_tile u_tile6 (
    .core_clk           (tile_clk[6]),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[TOP_CHAINS + 6 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 6 * TILE_CHAINS +: TILE_CHAINS]),
    .ctl_channel        (tile_ctl_channel[6]),
    .ctl_slot_start     (tile_ctl_slot_start[6]),
    .ctl_rc_valid       (tile_ctl_rc_valid[6]),
    .ctl_rc_chunk_first (tile_ctl_rc_chunk_first[6]),
    .ctl_rc_pass_first  (tile_ctl_rc_pass_first[6]),
    .ctl_rc_pass        (tile_ctl_rc_pass[6]),
    .ctl_gr_valid       (tile_ctl_gr_valid[6]),
    .ctl_gr_chunk_first (tile_ctl_gr_chunk_first[6]),
    .ctl_gr_pass_first  (tile_ctl_gr_pass_first[6]),
    .ctl_gr_pass_last   (tile_ctl_gr_pass_last[6]),
    .ctl_gr_pass        (tile_ctl_gr_pass[6]),
    .in_rc_data         (tile_in_rc_data[6]),
    .in_rc_ckpt         (tile_in_rc_ckpt[6]),
    .in_param           (tile_in_param[6]),
    .in_gr_data         (tile_in_gr_data[6]),
    .out_gr_valid       (tile_out_gr_valid[6]),
    .out_gr_data        (tile_out_gr_data[6]),
    .out_par_valid      (tile_out_par_valid[6]),
    .out_par_data       (tile_out_par_data[6]),
    .bank0_ce           (bank_ce[6][0]),
    .bank0_we           (bank_we[6][0]),
    .bank0_addr         (bank_addr[6][0]),
    .bank0_wdata        (bank_wdata[6][0]),
    .bank0_rdata        (bank_rdata[6][0]),
    .bank1_ce           (bank_ce[6][1]),
    .bank1_we           (bank_we[6][1]),
    .bank1_addr         (bank_addr[6][1]),
    .bank1_wdata        (bank_wdata[6][1]),
    .bank1_rdata        (bank_rdata[6][1])
  );

  tmb_tile u_tile7 (
    .core_clk           (tile_clk[7]),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[TOP_CHAINS + 7 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 7 * TILE_CHAINS +: TILE_CHAINS]),
    .ctl_channel        (tile_ctl_channel[7]),
    .ctl_slot_start     (tile_ctl_slot_start[7]),
    .ctl_rc_valid       (tile_ctl_rc_valid[7]),
    .ctl_rc_chunk_first (tile_ctl_rc_chunk_first[7]),
    .ctl_rc_pass_first  (tile_ctl_rc_pass_first[7]),
    .ctl_rc_pass        (tile_ctl_rc_pass[7]),
    .ctl_gr_valid       (tile_ctl_gr_valid[7]),
    .ctl_gr_chunk_first (tile_ctl_gr_chunk_first[7]),
    .ctl_gr_pass_first  (tile_ctl_gr_pass_first[7]),
    .ctl_gr_pass_last   (tile_ctl_gr_pass_last[7]),
    .ctl_gr_pass        (tile_ctl_gr_pass[7]),
    .in_rc_data         (tile_in_rc_data[7]),
    .in_rc_ckpt         (tile_in_rc_ckpt[7]),
    .in_param           (tile_in_param[7]),
    .in_gr_data         (tile_in_gr_data[7]),
    .out_gr_valid       (tile_out_gr_valid[7]),
    .out_gr_data        (tile_out_gr_data[7]),
    .out_par_valid      (tile_out_par_valid[7]),
    .out_par_data       (tile_out_par_data[7]),
    .bank0_ce           (bank_ce[7][0]),
    .bank0_we           (bank_we[7][0]),
    .bank0_addr         (bank_addr[7][0]),
    .bank0_wdata        (bank_wdata[7][0]),
    .bank0_rdata        (bank_rdata[7][0]),
    .bank1_ce           (bank_ce[7][1]),
    .bank1_we           (bank_we[7][1]),
    .bank1_addr         (bank_addr[7][1]),
    .bank1_wdata        (bank_wdata[7][1]),
    .bank1_rdata        (bank_rdata[7][1])
  );

  // ==========================================================================
  // State banks
  // ==========================================================================

  logic [7:0][1:0]       bank_sram_ce;
  logic [7:0][1:0]       bank_sram_we;
  logic [7:0][1:0][7:0]  bank_sram_addr;
  logic [7:0][1:0][63:0] bank_sram_wdata;
  logic [7:0][1:0][63:0] bank_sram_rdata;

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux0_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[0]),
    .func_ce         (bank_ce[0][0]),
    .func_we         (bank_we[0][0]),
    .func_addr       (bank_addr[0][0]),
    .func_wdata      (bank_wdata[0][0]),
    .func_rdata      (bank_rdata[0][0]),
    .bist_active     (column_active[0]),
    .bist_ce         (column_ce[0]),
    .bist_we         (column_we[0]),
    .bist_addr       (column_addr[0]),
    .bist_wdata_bit  (column_wdata_bit[0]),
    .bist_check      (column_check[0]),
    .bist_expect_bit (column_expect_bit[0]),
    .bist_fail       (bank_fail[0][0]),
    .sram_ce         (bank_sram_ce[0][0]),
    .sram_we         (bank_sram_we[0][0]),
    .sram_addr       (bank_sram_addr[0][0]),
    .sram_wdata      (bank_sram_wdata[0][0]),
    .sram_rdata      (bank_sram_rdata[0][0])
  );

  tmb_sram_256x64 u_bank0_0 (
    .clk   (bank_clk[0]),
    .ce    (bank_sram_ce[0][0]),
    .we    (bank_sram_we[0][0]),
    .addr  (bank_sram_addr[0][0]),
    .wdata (bank_sram_wdata[0][0]),
    .rdata (bank_sram_rdata[0][0])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux0_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[0]),
    .func_ce         (bank_ce[0][1]),
    .func_we         (bank_we[0][1]),
    .func_addr       (bank_addr[0][1]),
    .func_wdata      (bank_wdata[0][1]),
    .func_rdata      (bank_rdata[0][1]),
    .bist_active     (column_active[0]),
    .bist_ce         (column_ce[0]),
    .bist_we         (column_we[0]),
    .bist_addr       (column_addr[0]),
    .bist_wdata_bit  (column_wdata_bit[0]),
    .bist_check      (column_check[0]),
    .bist_expect_bit (column_expect_bit[0]),
    .bist_fail       (bank_fail[0][1]),
    .sram_ce         (bank_sram_ce[0][1]),
    .sram_we         (bank_sram_we[0][1]),
    .sram_addr       (bank_sram_addr[0][1]),
    .sram_wdata      (bank_sram_wdata[0][1]),
    .sram_rdata      (bank_sram_rdata[0][1])
  );

  tmb_sram_256x64 u_bank0_1 (
    .clk   (bank_clk[0]),
    .ce    (bank_sram_ce[0][1]),
    .we    (bank_sram_we[0][1]),
    .addr  (bank_sram_addr[0][1]),
    .wdata (bank_sram_wdata[0][1]),
    .rdata (bank_sram_rdata[0][1])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux1_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[1]),
    .func_ce         (bank_ce[1][0]),
    .func_we         (bank_we[1][0]),
    .func_addr       (bank_addr[1][0]),
    .func_wdata      (bank_wdata[1][0]),
    .func_rdata      (bank_rdata[1][0]),
    .bist_active     (column_active[1]),
    .bist_ce         (column_ce[1]),
    .bist_we         (column_we[1]),
    .bist_addr       (column_addr[1]),
    .bist_wdata_bit  (column_wdata_bit[1]),
    .bist_check      (column_check[1]),
    .bist_expect_bit (column_expect_bit[1]),
    .bist_fail       (bank_fail[1][0]),
    .sram_ce         (bank_sram_ce[1][0]),
    .sram_we         (bank_sram_we[1][0]),
    .sram_addr       (bank_sram_addr[1][0]),
    .sram_wdata      (bank_sram_wdata[1][0]),
    .sram_rdata      (bank_sram_rdata[1][0])
  );

  tmb_sram_256x64 u_bank1_0 (
    .clk   (bank_clk[1]),
    .ce    (bank_sram_ce[1][0]),
    .we    (bank_sram_we[1][0]),
    .addr  (bank_sram_addr[1][0]),
    .wdata (bank_sram_wdata[1][0]),
    .rdata (bank_sram_rdata[1][0])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux1_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[1]),
    .func_ce         (bank_ce[1][1]),
    .func_we         (bank_we[1][1]),
    .func_addr       (bank_addr[1][1]),
    .func_wdata      (bank_wdata[1][1]),
    .func_rdata      (bank_rdata[1][1]),
    .bist_active     (column_active[1]),
    .bist_ce         (column_ce[1]),
    .bist_we         (column_we[1]),
    .bist_addr       (column_addr[1]),
    .bist_wdata_bit  (column_wdata_bit[1]),
    .bist_check      (column_check[1]),
    .bist_expect_bit (column_expect_bit[1]),
    .bist_fail       (bank_fail[1][1]),
    .sram_ce         (bank_sram_ce[1][1]),
    .sram_we         (bank_sram_we[1][1]),
    .sram_addr       (bank_sram_addr[1][1]),
    .sram_wdata      (bank_sram_wdata[1][1]),
    .sram_rdata      (bank_sram_rdata[1][1])
  );

  tmb_sram_256x64 u_bank1_1 (
    .clk   (bank_clk[1]),
    .ce    (bank_sram_ce[1][1]),
    .we    (bank_sram_we[1][1]),
    .addr  (bank_sram_addr[1][1]),
    .wdata (bank_sram_wdata[1][1]),
    .rdata (bank_sram_rdata[1][1])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux2_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[2]),
    .func_ce         (bank_ce[2][0]),
    .func_we         (bank_we[2][0]),
    .func_addr       (bank_addr[2][0]),
    .func_wdata      (bank_wdata[2][0]),
    .func_rdata      (bank_rdata[2][0]),
    .bist_active     (column_active[2]),
    .bist_ce         (column_ce[2]),
    .bist_we         (column_we[2]),
    .bist_addr       (column_addr[2]),
    .bist_wdata_bit  (column_wdata_bit[2]),
    .bist_check      (column_check[2]),
    .bist_expect_bit (column_expect_bit[2]),
    .bist_fail       (bank_fail[2][0]),
    .sram_ce         (bank_sram_ce[2][0]),
    .sram_we         (bank_sram_we[2][0]),
    .sram_addr       (bank_sram_addr[2][0]),
    .sram_wdata      (bank_sram_wdata[2][0]),
    .sram_rdata      (bank_sram_rdata[2][0])
  );

  tmb_sram_256x64 u_bank2_0 (
    .clk   (bank_clk[2]),
    .ce    (bank_sram_ce[2][0]),
    .we    (bank_sram_we[2][0]),
    .addr  (bank_sram_addr[2][0]),
    .wdata (bank_sram_wdata[2][0]),
    .rdata (bank_sram_rdata[2][0])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux2_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[2]),
    .func_ce         (bank_ce[2][1]),
    .func_we         (bank_we[2][1]),
    .func_addr       (bank_addr[2][1]),
    .func_wdata      (bank_wdata[2][1]),
    .func_rdata      (bank_rdata[2][1]),
    .bist_active     (column_active[2]),
    .bist_ce         (column_ce[2]),
    .bist_we         (column_we[2]),
    .bist_addr       (column_addr[2]),
    .bist_wdata_bit  (column_wdata_bit[2]),
    .bist_check      (column_check[2]),
    .bist_expect_bit (column_expect_bit[2]),
    .bist_fail       (bank_fail[2][1]),
    .sram_ce         (bank_sram_ce[2][1]),
    .sram_we         (bank_sram_we[2][1]),
    .sram_addr       (bank_sram_addr[2][1]),
    .sram_wdata      (bank_sram_wdata[2][1]),
    .sram_rdata      (bank_sram_rdata[2][1])
  );

  tmb_sram_256x64 u_bank2_1 (
    .clk   (bank_clk[2]),
    .ce    (bank_sram_ce[2][1]),
    .we    (bank_sram_we[2][1]),
    .addr  (bank_sram_addr[2][1]),
    .wdata (bank_sram_wdata[2][1]),
    .rdata (bank_sram_rdata[2][1])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux3_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[3]),
    .func_ce         (bank_ce[3][0]),
    .func_we         (bank_we[3][0]),
    .func_addr       (bank_addr[3][0]),
    .func_wdata      (bank_wdata[3][0]),
    .func_rdata      (bank_rdata[3][0]),
    .bist_active     (column_active[3]),
    .bist_ce         (column_ce[3]),
    .bist_we         (column_we[3]),
    .bist_addr       (column_addr[3]),
    .bist_wdata_bit  (column_wdata_bit[3]),
    .bist_check      (column_check[3]),
    .bist_expect_bit (column_expect_bit[3]),
    .bist_fail       (bank_fail[3][0]),
    .sram_ce         (bank_sram_ce[3][0]),
    .sram_we         (bank_sram_we[3][0]),
    .sram_addr       (bank_sram_addr[3][0]),
    .sram_wdata      (bank_sram_wdata[3][0]),
    .sram_rdata      (bank_sram_rdata[3][0])
  );

  tmb_sram_256x64 u_bank3_0 (
    .clk   (bank_clk[3]),
    .ce    (bank_sram_ce[3][0]),
    .we    (bank_sram_we[3][0]),
    .addr  (bank_sram_addr[3][0]),
    .wdata (bank_sram_wdata[3][0]),
    .rdata (bank_sram_rdata[3][0])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux3_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[3]),
    .func_ce         (bank_ce[3][1]),
    .func_we         (bank_we[3][1]),
    .func_addr       (bank_addr[3][1]),
    .func_wdata      (bank_wdata[3][1]),
    .func_rdata      (bank_rdata[3][1]),
    .bist_active     (column_active[3]),
    .bist_ce         (column_ce[3]),
    .bist_we         (column_we[3]),
    .bist_addr       (column_addr[3]),
    .bist_wdata_bit  (column_wdata_bit[3]),
    .bist_check      (column_check[3]),
    .bist_expect_bit (column_expect_bit[3]),
    .bist_fail       (bank_fail[3][1]),
    .sram_ce         (bank_sram_ce[3][1]),
    .sram_we         (bank_sram_we[3][1]),
    .sram_addr       (bank_sram_addr[3][1]),
    .sram_wdata      (bank_sram_wdata[3][1]),
    .sram_rdata      (bank_sram_rdata[3][1])
  );

  tmb_sram_256x64 u_bank3_1 (
    .clk   (bank_clk[3]),
    .ce    (bank_sram_ce[3][1]),
    .we    (bank_sram_we[3][1]),
    .addr  (bank_sram_addr[3][1]),
    .wdata (bank_sram_wdata[3][1]),
    .rdata (bank_sram_rdata[3][1])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux4_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[4]),
    .func_ce         (bank_ce[4][0]),
    .func_we         (bank_we[4][0]),
    .func_addr       (bank_addr[4][0]),
    .func_wdata      (bank_wdata[4][0]),
    .func_rdata      (bank_rdata[4][0]),
    .bist_active     (column_active[0]),
    .bist_ce         (column_ce[0]),
    .bist_we         (column_we[0]),
    .bist_addr       (column_addr[0]),
    .bist_wdata_bit  (column_wdata_bit[0]),
    .bist_check      (column_check[0]),
    .bist_expect_bit (column_expect_bit[0]),
    .bist_fail       (bank_fail[4][0]),
    .sram_ce         (bank_sram_ce[4][0]),
    .sram_we         (bank_sram_we[4][0]),
    .sram_addr       (bank_sram_addr[4][0]),
    .sram_wdata      (bank_sram_wdata[4][0]),
    .sram_rdata      (bank_sram_rdata[4][0])
  );

  tmb_sram_256x64 u_bank4_0 (
    .clk   (bank_clk[4]),
    .ce    (bank_sram_ce[4][0]),
    .we    (bank_sram_we[4][0]),
    .addr  (bank_sram_addr[4][0]),
    .wdata (bank_sram_wdata[4][0]),
    .rdata (bank_sram_rdata[4][0])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux4_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[4]),
    .func_ce         (bank_ce[4][1]),
    .func_we         (bank_we[4][1]),
    .func_addr       (bank_addr[4][1]),
    .func_wdata      (bank_wdata[4][1]),
    .func_rdata      (bank_rdata[4][1]),
    .bist_active     (column_active[0]),
    .bist_ce         (column_ce[0]),
    .bist_we         (column_we[0]),
    .bist_addr       (column_addr[0]),
    .bist_wdata_bit  (column_wdata_bit[0]),
    .bist_check      (column_check[0]),
    .bist_expect_bit (column_expect_bit[0]),
    .bist_fail       (bank_fail[4][1]),
    .sram_ce         (bank_sram_ce[4][1]),
    .sram_we         (bank_sram_we[4][1]),
    .sram_addr       (bank_sram_addr[4][1]),
    .sram_wdata      (bank_sram_wdata[4][1]),
    .sram_rdata      (bank_sram_rdata[4][1])
  );

  tmb_sram_256x64 u_bank4_1 (
    .clk   (bank_clk[4]),
    .ce    (bank_sram_ce[4][1]),
    .we    (bank_sram_we[4][1]),
    .addr  (bank_sram_addr[4][1]),
    .wdata (bank_sram_wdata[4][1]),
    .rdata (bank_sram_rdata[4][1])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux5_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[5]),
    .func_ce         (bank_ce[5][0]),
    .func_we         (bank_we[5][0]),
    .func_addr       (bank_addr[5][0]),
    .func_wdata      (bank_wdata[5][0]),
    .func_rdata      (bank_rdata[5][0]),
    .bist_active     (column_active[1]),
    .bist_ce         (column_ce[1]),
    .bist_we         (column_we[1]),
    .bist_addr       (column_addr[1]),
    .bist_wdata_bit  (column_wdata_bit[1]),
    .bist_check      (column_check[1]),
    .bist_expect_bit (column_expect_bit[1]),
    .bist_fail       (bank_fail[5][0]),
    .sram_ce         (bank_sram_ce[5][0]),
    .sram_we         (bank_sram_we[5][0]),
    .sram_addr       (bank_sram_addr[5][0]),
    .sram_wdata      (bank_sram_wdata[5][0]),
    .sram_rdata      (bank_sram_rdata[5][0])
  );

  tmb_sram_256x64 u_bank5_0 (
    .clk   (bank_clk[5]),
    .ce    (bank_sram_ce[5][0]),
    .we    (bank_sram_we[5][0]),
    .addr  (bank_sram_addr[5][0]),
    .wdata (bank_sram_wdata[5][0]),
    .rdata (bank_sram_rdata[5][0])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux5_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[5]),
    .func_ce         (bank_ce[5][1]),
    .func_we         (bank_we[5][1]),
    .func_addr       (bank_addr[5][1]),
    .func_wdata      (bank_wdata[5][1]),
    .func_rdata      (bank_rdata[5][1]),
    .bist_active     (column_active[1]),
    .bist_ce         (column_ce[1]),
    .bist_we         (column_we[1]),
    .bist_addr       (column_addr[1]),
    .bist_wdata_bit  (column_wdata_bit[1]),
    .bist_check      (column_check[1]),
    .bist_expect_bit (column_expect_bit[1]),
    .bist_fail       (bank_fail[5][1]),
    .sram_ce         (bank_sram_ce[5][1]),
    .sram_we         (bank_sram_we[5][1]),
    .sram_addr       (bank_sram_addr[5][1]),
    .sram_wdata      (bank_sram_wdata[5][1]),
    .sram_rdata      (bank_sram_rdata[5][1])
  );

  tmb_sram_256x64 u_bank5_1 (
    .clk   (bank_clk[5]),
    .ce    (bank_sram_ce[5][1]),
    .we    (bank_sram_we[5][1]),
    .addr  (bank_sram_addr[5][1]),
    .wdata (bank_sram_wdata[5][1]),
    .rdata (bank_sram_rdata[5][1])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux6_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[6]),
    .func_ce         (bank_ce[6][0]),
    .func_we         (bank_we[6][0]),
    .func_addr       (bank_addr[6][0]),
    .func_wdata      (bank_wdata[6][0]),
    .func_rdata      (bank_rdata[6][0]),
    .bist_active     (column_active[2]),
    .bist_ce         (column_ce[2]),
    .bist_we         (column_we[2]),
    .bist_addr       (column_addr[2]),
    .bist_wdata_bit  (column_wdata_bit[2]),
    .bist_check      (column_check[2]),
    .bist_expect_bit (column_expect_bit[2]),
    .bist_fail       (bank_fail[6][0]),
    .sram_ce         (bank_sram_ce[6][0]),
    .sram_we         (bank_sram_we[6][0]),
    .sram_addr       (bank_sram_addr[6][0]),
    .sram_wdata      (bank_sram_wdata[6][0]),
    .sram_rdata      (bank_sram_rdata[6][0])
  );

  tmb_sram_256x64 u_bank6_0 (
    .clk   (bank_clk[6]),
    .ce    (bank_sram_ce[6][0]),
    .we    (bank_sram_we[6][0]),
    .addr  (bank_sram_addr[6][0]),
    .wdata (bank_sram_wdata[6][0]),
    .rdata (bank_sram_rdata[6][0])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux6_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[6]),
    .func_ce         (bank_ce[6][1]),
    .func_we         (bank_we[6][1]),
    .func_addr       (bank_addr[6][1]),
    .func_wdata      (bank_wdata[6][1]),
    .func_rdata      (bank_rdata[6][1]),
    .bist_active     (column_active[2]),
    .bist_ce         (column_ce[2]),
    .bist_we         (column_we[2]),
    .bist_addr       (column_addr[2]),
    .bist_wdata_bit  (column_wdata_bit[2]),
    .bist_check      (column_check[2]),
    .bist_expect_bit (column_expect_bit[2]),
    .bist_fail       (bank_fail[6][1]),
    .sram_ce         (bank_sram_ce[6][1]),
    .sram_we         (bank_sram_we[6][1]),
    .sram_addr       (bank_sram_addr[6][1]),
    .sram_wdata      (bank_sram_wdata[6][1]),
    .sram_rdata      (bank_sram_rdata[6][1])
  );

  tmb_sram_256x64 u_bank6_1 (
    .clk   (bank_clk[6]),
    .ce    (bank_sram_ce[6][1]),
    .we    (bank_sram_we[6][1]),
    .addr  (bank_sram_addr[6][1]),
    .wdata (bank_sram_wdata[6][1]),
    .rdata (bank_sram_rdata[6][1])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux7_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[7]),
    .func_ce         (bank_ce[7][0]),
    .func_we         (bank_we[7][0]),
    .func_addr       (bank_addr[7][0]),
    .func_wdata      (bank_wdata[7][0]),
    .func_rdata      (bank_rdata[7][0]),
    .bist_active     (column_active[3]),
    .bist_ce         (column_ce[3]),
    .bist_we         (column_we[3]),
    .bist_addr       (column_addr[3]),
    .bist_wdata_bit  (column_wdata_bit[3]),
    .bist_check      (column_check[3]),
    .bist_expect_bit (column_expect_bit[3]),
    .bist_fail       (bank_fail[7][0]),
    .sram_ce         (bank_sram_ce[7][0]),
    .sram_we         (bank_sram_we[7][0]),
    .sram_addr       (bank_sram_addr[7][0]),
    .sram_wdata      (bank_sram_wdata[7][0]),
    .sram_rdata      (bank_sram_rdata[7][0])
  );

  tmb_sram_256x64 u_bank7_0 (
    .clk   (bank_clk[7]),
    .ce    (bank_sram_ce[7][0]),
    .we    (bank_sram_we[7][0]),
    .addr  (bank_sram_addr[7][0]),
    .wdata (bank_sram_wdata[7][0]),
    .rdata (bank_sram_rdata[7][0])
  );

  tmb_bank_mux #(
    .WIDTH (64)
  ) u_bank_mux7_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (cfg_tile_enable[7]),
    .func_ce         (bank_ce[7][1]),
    .func_we         (bank_we[7][1]),
    .func_addr       (bank_addr[7][1]),
    .func_wdata      (bank_wdata[7][1]),
    .func_rdata      (bank_rdata[7][1]),
    .bist_active     (column_active[3]),
    .bist_ce         (column_ce[3]),
    .bist_we         (column_we[3]),
    .bist_addr       (column_addr[3]),
    .bist_wdata_bit  (column_wdata_bit[3]),
    .bist_check      (column_check[3]),
    .bist_expect_bit (column_expect_bit[3]),
    .bist_fail       (bank_fail[7][1]),
    .sram_ce         (bank_sram_ce[7][1]),
    .sram_we         (bank_sram_we[7][1]),
    .sram_addr       (bank_sram_addr[7][1]),
    .sram_wdata      (bank_sram_wdata[7][1]),
    .sram_rdata      (bank_sram_rdata[7][1])
  );

  tmb_sram_256x64 u_bank7_1 (
    .clk   (bank_clk[7]),
    .ce    (bank_sram_ce[7][1]),
    .we    (bank_sram_we[7][1]),
    .addr  (bank_sram_addr[7][1]),
    .wdata (bank_sram_wdata[7][1]),
    .rdata (bank_sram_rdata[7][1])
  );

  // ==========================================================================
  // Checkpoint memories
  // ==========================================================================

  logic [3:0]        ckpt_sram_ce;
  logic [3:0]        ckpt_sram_we;
  logic [3:0][7:0]   ckpt_sram_addr;
  logic [3:0][127:0] ckpt_sram_wdata;
  logic [3:0][127:0] ckpt_sram_rdata;

  tmb_bank_mux #(
    .WIDTH (128)
  ) u_ckpt_mux0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (1'b1),
    .func_ce         (ckpt_ce[0]),
    .func_we         (ckpt_we[0]),
    .func_addr       (ckpt_addr[0]),
    .func_wdata      (ckpt_wdata),
    .func_rdata      (ckpt_rdata[0]),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata_bit  (bist_wdata_bit),
    .bist_check      (bist_check),
    .bist_expect_bit (bist_expect_bit),
    .bist_fail       (bist_fail_in[16]),
    .sram_ce         (ckpt_sram_ce[0]),
    .sram_we         (ckpt_sram_we[0]),
    .sram_addr       (ckpt_sram_addr[0]),
    .sram_wdata      (ckpt_sram_wdata[0]),
    .sram_rdata      (ckpt_sram_rdata[0])
  );

  tmb_sram_256x128 u_ckpt0 (
    .clk   (core_clk),
    .ce    (ckpt_sram_ce[0]),
    .we    (ckpt_sram_we[0]),
    .addr  (ckpt_sram_addr[0]),
    .wdata (ckpt_sram_wdata[0]),
    .rdata (ckpt_sram_rdata[0])
  );

  tmb_bank_mux #(
    .WIDTH (128)
  ) u_ckpt_mux1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (1'b1),
    .func_ce         (ckpt_ce[1]),
    .func_we         (ckpt_we[1]),
    .func_addr       (ckpt_addr[1]),
    .func_wdata      (ckpt_wdata),
    .func_rdata      (ckpt_rdata[1]),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata_bit  (bist_wdata_bit),
    .bist_check      (bist_check),
    .bist_expect_bit (bist_expect_bit),
    .bist_fail       (bist_fail_in[17]),
    .sram_ce         (ckpt_sram_ce[1]),
    .sram_we         (ckpt_sram_we[1]),
    .sram_addr       (ckpt_sram_addr[1]),
    .sram_wdata      (ckpt_sram_wdata[1]),
    .sram_rdata      (ckpt_sram_rdata[1])
  );

  tmb_sram_256x128 u_ckpt1 (
    .clk   (core_clk),
    .ce    (ckpt_sram_ce[1]),
    .we    (ckpt_sram_we[1]),
    .addr  (ckpt_sram_addr[1]),
    .wdata (ckpt_sram_wdata[1]),
    .rdata (ckpt_sram_rdata[1])
  );

  tmb_bank_mux #(
    .WIDTH (128)
  ) u_ckpt_mux2 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (1'b1),
    .func_ce         (ckpt_ce[2]),
    .func_we         (ckpt_we[2]),
    .func_addr       (ckpt_addr[2]),
    .func_wdata      (ckpt_wdata),
    .func_rdata      (ckpt_rdata[2]),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata_bit  (bist_wdata_bit),
    .bist_check      (bist_check),
    .bist_expect_bit (bist_expect_bit),
    .bist_fail       (bist_fail_in[18]),
    .sram_ce         (ckpt_sram_ce[2]),
    .sram_we         (ckpt_sram_we[2]),
    .sram_addr       (ckpt_sram_addr[2]),
    .sram_wdata      (ckpt_sram_wdata[2]),
    .sram_rdata      (ckpt_sram_rdata[2])
  );

  tmb_sram_256x128 u_ckpt2 (
    .clk   (core_clk),
    .ce    (ckpt_sram_ce[2]),
    .we    (ckpt_sram_we[2]),
    .addr  (ckpt_sram_addr[2]),
    .wdata (ckpt_sram_wdata[2]),
    .rdata (ckpt_sram_rdata[2])
  );

  tmb_bank_mux #(
    .WIDTH (128)
  ) u_ckpt_mux3 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_enable     (1'b1),
    .func_ce         (ckpt_ce[3]),
    .func_we         (ckpt_we[3]),
    .func_addr       (ckpt_addr[3]),
    .func_wdata      (ckpt_wdata),
    .func_rdata      (ckpt_rdata[3]),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata_bit  (bist_wdata_bit),
    .bist_check      (bist_check),
    .bist_expect_bit (bist_expect_bit),
    .bist_fail       (bist_fail_in[19]),
    .sram_ce         (ckpt_sram_ce[3]),
    .sram_we         (ckpt_sram_we[3]),
    .sram_addr       (ckpt_sram_addr[3]),
    .sram_wdata      (ckpt_sram_wdata[3]),
    .sram_rdata      (ckpt_sram_rdata[3])
  );

  tmb_sram_256x128 u_ckpt3 (
    .clk   (core_clk),
    .ce    (ckpt_sram_ce[3]),
    .we    (ckpt_sram_we[3]),
    .addr  (ckpt_sram_addr[3]),
    .wdata (ckpt_sram_wdata[3]),
    .rdata (ckpt_sram_rdata[3])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Enabled tiles must deliver results exactly where the sequencer expects them
  for (genvar j = 0; j < 8; j++) begin : g_check
    a_gr_timing : assert property (@(posedge core_clk) disable iff (!rst_n || hold)
      (results_fresh && seq_tile_enable[j]) |-> (tile_out_gr_valid[j] == expect_gr_valid))
      else $error("tile %0d gradient result off the expected edge", j);

    a_par_timing : assert property (@(posedge core_clk) disable iff (!rst_n || hold)
      (results_fresh && seq_tile_enable[j]) |-> (tile_out_par_valid[j] == expect_par_valid))
      else $error("tile %0d parameter result off the expected edge", j);
  end

endmodule
