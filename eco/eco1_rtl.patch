diff --git a/rtl/tmb_apb_regs.sv b/rtl/tmb_apb_regs.sv
index 6221a4b..94ef667 100644
--- a/rtl/tmb_apb_regs.sv
+++ b/rtl/tmb_apb_regs.sv
@@ -25,12 +25,14 @@ module tmb_apb_regs (
   input  logic        bist_done,
   input  logic [19:0] bist_fail,
   input  logic        tlast_error,
+  input  logic [2:0]  tlast_flags,
+  input  logic [11:0] tlast_beat,
   input  logic        seq_done,
   input  logic [31:0] seq_count,
   output logic        irq
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h544D_4201;
+  localparam logic [31:0] ID_VALUE = 32'h544D_4202;
 
   // Register select, byte address bits 4:2
   localparam logic [2:0] SEL_ID         = 3'd0;
@@ -40,6 +42,7 @@ module tmb_apb_regs (
   localparam logic [2:0] SEL_BIST_FAIL  = 3'd4;
   localparam logic [2:0] SEL_IRQ_STATUS = 3'd5;
   localparam logic [2:0] SEL_SEQ_COUNT  = 3'd6;
+  localparam logic [2:0] SEL_TLAST_INFO = 3'd7;
 
   // Request {write, select, wdata[10:0]}, answer {error, rdata}; no
   // register takes more than eleven bits of a write
@@ -132,7 +135,7 @@ module tmb_apb_regs (
   // cycles of this block's reset, at the price of one wait state.
   assign start         = apb_psel && !in_transfer;
   assign select        = apb_paddr[4:2];
-  assign mapped        = (apb_paddr[11:5] == 7'd0) && (select != 3'd7);
+  assign mapped        = (apb_paddr[11:5] == 7'd0);
   assign core_in_reset = !apb_core_rst_n;
 
   always_comb begin
@@ -141,6 +144,7 @@ module tmb_apb_regs (
       SEL_STATUS:     read_only = 1'b1;
       SEL_BIST_FAIL:  read_only = 1'b1;
       SEL_SEQ_COUNT:  read_only = 1'b1;
+      SEL_TLAST_INFO: read_only = 1'b1;
       default:        read_only = 1'b0;
     endcase
   end
@@ -153,6 +157,7 @@ module tmb_apb_regs (
       SEL_BIST_FAIL:  core_access = !apb_pwrite;
       SEL_IRQ_STATUS: core_access = 1'b1;
       SEL_SEQ_COUNT:  core_access = !apb_pwrite;
+      SEL_TLAST_INFO: core_access = !apb_pwrite;
       default:        core_access = 1'b0;
     endcase
   end
@@ -297,6 +302,7 @@ module tmb_apb_regs (
       SEL_BIST:       core_rdata = 32'd0;
       SEL_BIST_FAIL:  core_rdata = {12'd0, bist_fail};
       SEL_IRQ_STATUS: core_rdata = {29'd0, irq_status};
+      SEL_TLAST_INFO: core_rdata = {4'd0, tlast_beat, 13'd0, tlast_flags};
       default:        core_rdata = seq_count;
     endcase
   end
diff --git a/rtl/tmb_ckpt_store.sv b/rtl/tmb_ckpt_store.sv
index 47d98bf..61e46fc 100644
--- a/rtl/tmb_ckpt_store.sv
+++ b/rtl/tmb_ckpt_store.sv
@@ -42,6 +42,7 @@ module tmb_ckpt_store
   input  logic              staging_taken,
   input  logic [1:0]        param_taken,
   output logic              tlast_error,
+  output logic [9:0]        tlast_beat,
   output logic              ckpt_held
 );
 
@@ -102,6 +103,8 @@ module tmb_ckpt_store
     end
   end
 
+  assign tlast_beat = port_beat;
+
   // ==========================================================================
   // Incoming pass
   // ==========================================================================
diff --git a/rtl/tmb_sequencer.sv b/rtl/tmb_sequencer.sv
index b3f520e..000933b 100644
--- a/rtl/tmb_sequencer.sv
+++ b/rtl/tmb_sequencer.sv
@@ -9,6 +9,7 @@ module tmb_sequencer
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   // Configuration and status
   input  logic [7:0]  cfg_tile_enable,
@@ -20,6 +21,8 @@ module tmb_sequencer
   output logic        seq_done,
   output logic [31:0] seq_count,
   output logic        tlast_error,
+  output logic [2:0]  tlast_flags,
+  output logic [11:0] tlast_beat,
 
   // Input streams
   input  logic [2:0]  fwd_count,
@@ -29,6 +32,7 @@ module tmb_sequencer
   input  logic        rev_beat,
   input  logic        rev_last,
   input  logic        ckpt_tlast_error,
+  input  logic [9:0]  ckpt_beat,
 
   // Checkpoint store
   input  logic        staging_full,
@@ -204,6 +208,65 @@ module tmb_sequencer
   assign fwd_present = fwd_count + {2'b00, fwd_edge};
   assign rev_present = rev_count + {2'b00, rev_edge};
 
+  // ==========================================================================
+  // TLAST error record
+  // ==========================================================================
+
+  // Judged from registers one cycle after the transfer, so that the stream
+  // handshakes gain no load. The checkpoint store flags its error at the
+  // transfer's edge, so all three streams line up on the transfer's cycle.
+  // Each position has already moved past the offending beat, and the
+  // checkpoint count has wrapped to 0 after beat 527.
+  logic        fwd_last_q;
+  logic        rev_last_q;
+  logic        fwd_offend;
+  logic        rev_offend;
+  logic        record_capture;
+  logic        record_enable;
+  logic        record_clk;
+  logic [11:0] ckpt_record_beat;
+  logic [11:0] record_beat;
+
+  always_ff @(posedge clk) begin
+    fwd_last_q <= fwd_last;
+    rev_last_q <= rev_last;
+  end
+
+  assign fwd_offend       = fwd_edge && (fwd_last_q != (fwd_position == 12'd0));
+  assign rev_offend       = rev_edge && (rev_last_q != (rev_position == 12'd0));
+  assign record_capture   = (tlast_flags == 3'd0) && (fwd_offend || rev_offend || ckpt_tlast_error);
+  assign ckpt_record_beat = (ckpt_beat == 10'd0) ? 12'd527 : {2'd0, ckpt_beat - 10'd1};
+
+  always_comb begin
+    if (fwd_offend) begin
+      record_beat = fwd_position - 12'd1;
+    end else if (rev_offend) begin
+      record_beat = rev_position - 12'd1;
+    end else begin
+      record_beat = ckpt_record_beat;
+    end
+  end
+
+  // The record's own gate, because no other gate opens on a reset or the capture
+  assign record_enable = !rst_n || record_capture;
+
+  tmb_clock_gate u_record_gate (
+    .clk         (clk),
+    .enable      (record_enable),
+    .test_enable (test_mode),
+    .gated_clk   (record_clk)
+  );
+
+  always_ff @(posedge record_clk) begin
+    if (!rst_n) begin
+      tlast_flags <= 3'd0;
+      tlast_beat  <= 12'd0;
+    end else begin
+      tlast_flags <= {ckpt_tlast_error, rev_offend, fwd_offend};
+      tlast_beat  <= record_beat;
+    end
+  end
+
   // ==========================================================================
   // Job state
   // ==========================================================================
diff --git a/rtl/tmb_top.sv b/rtl/tmb_top.sv
index a97bab1..97a1120 100644
--- a/rtl/tmb_top.sv
+++ b/rtl/tmb_top.sv
@@ -81,6 +81,8 @@ module tmb_top
   logic        bist_done;
   logic [19:0] bist_fail;
   logic        tlast_error;
+  logic [2:0]  tlast_flags;
+  logic [11:0] tlast_beat;
   logic        seq_done;
   logic [31:0] seq_count;
 
@@ -107,6 +109,8 @@ module tmb_top
     .bist_done       (bist_done),
     .bist_fail       (bist_fail),
     .tlast_error     (tlast_error),
+    .tlast_flags     (tlast_flags),
+    .tlast_beat      (tlast_beat),
     .seq_done        (seq_done),
     .seq_count       (seq_count),
     .irq             (irq)
@@ -123,6 +127,7 @@ module tmb_top
   logic [2:0] fwd_count;
   logic [2:0] rev_count;
   logic       ckpt_tlast_error;
+  logic [9:0] ckpt_tlast_beat;
   logic       staging_full;
   logic [1:0] param_full;
   logic       staging_taken;
@@ -157,6 +162,7 @@ module tmb_top
   ) u_sequencer (
     .clk                (core_clk),
     .rst_n              (rst_n),
+    .test_mode          (test_mode),
     .cfg_tile_enable    (cfg_tile_enable),
     .bist_request       (bist_pending || bist_start),
     .bist_busy          (bist_busy),
@@ -166,6 +172,8 @@ module tmb_top
     .seq_done           (seq_done),
     .seq_count          (seq_count),
     .tlast_error        (tlast_error),
+    .tlast_flags        (tlast_flags),
+    .tlast_beat         (tlast_beat),
     .fwd_count          (fwd_count),
     .rev_count          (rev_count),
     .fwd_beat           (fwd_tvalid && fwd_tready),
@@ -173,6 +181,7 @@ module tmb_top
     .rev_beat           (rev_tvalid && rev_tready),
     .rev_last           (rev_tlast),
     .ckpt_tlast_error   (ckpt_tlast_error),
+    .ckpt_beat          (ckpt_tlast_beat),
     .staging_full       (staging_full),
     .param_full         (param_full),
     .staging_taken      (staging_taken),
@@ -247,6 +256,7 @@ module tmb_top
     .staging_taken      (staging_taken),
     .param_taken        (param_taken),
     .tlast_error        (ckpt_tlast_error),
+    .tlast_beat         (ckpt_tlast_beat),
     .ckpt_held          (ckpt_held)
   );
 
