diff --git a/tb/tmb_top_tb.sv b/tb/tmb_top_tb.sv
index 15b5983..1790d06 100644
--- a/tb/tmb_top_tb.sv
+++ b/tb/tmb_top_tb.sv
@@ -30,8 +30,9 @@ module tmb_top_tb;
   localparam logic [11:0] REG_BIST_FAIL  = 12'h010;
   localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
   localparam logic [11:0] REG_SEQ_COUNT  = 12'h018;
+  localparam logic [11:0] REG_TLAST_INFO = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE         = 32'h544D_4201;
+  localparam logic [31:0] ID_VALUE         = 32'h544D_4202;
   localparam logic [31:0] CTRL_RESET       = 32'h0000_00FF;
   localparam logic [31:0] CTRL_MASK        = 32'h0000_07FF;
   localparam logic [31:0] IRQ_EN_SEQ       = 32'h0000_0100;
@@ -644,6 +645,7 @@ module tmb_top_tb;
     selects_check("workload");
     apb_expect(REG_SEQ_COUNT, 2);
     apb_expect(REG_STATUS, 0);
+    apb_expect(REG_TLAST_INFO, 0);
   endtask
 
   // ==========================================================================
@@ -661,6 +663,7 @@ module tmb_top_tb;
     apb_expect(REG_BIST_FAIL, 0);
     apb_expect(REG_IRQ_STATUS, 0);
     apb_expect(REG_SEQ_COUNT, 0);
+    apb_expect(REG_TLAST_INFO, 0);
 
     // Read and write fields
     apb_write(REG_CTRL, 32'hFFFF_F5A5);
@@ -673,9 +676,11 @@ module tmb_top_tb;
     apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
     apb_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 1'b1);
     apb_write(REG_SEQ_COUNT, 32'hFFFF_FFFF, 1'b1);
+    apb_write(REG_TLAST_INFO, 32'hFFFF_FFFF, 1'b1);
     apb_expect(REG_ID, ID_VALUE);
     apb_expect(REG_SEQ_COUNT, 0);
-    apb_read(12'h01C, data, 1'b1);
+    apb_expect(REG_TLAST_INFO, 0);
+    apb_read(12'h020, data, 1'b1);
     if (data !== 0) fail($sformatf("unmapped read gives %h with PSLVERR", data));
     apb_read(12'hFFC, data, 1'b1);
     apb_write(12'h800, 32'h1234_5678, 1'b1);
@@ -805,6 +810,7 @@ module tmb_top_tb;
     // An APB-domain read in the first cycle after the release, then a core-domain one
     apb_expect(REG_CTRL, CTRL_RESET);
     apb_expect(REG_SEQ_COUNT, 0);
+    apb_expect(REG_TLAST_INFO, 0);
 
     wait_grad(sequence_end(1));
     core_cycles(100);
@@ -911,6 +917,7 @@ module tmb_top_tb;
     expect_sequence_accesses(8'hFF);
     selects_check("stress");
     apb_expect(REG_SEQ_COUNT, 2);
+    apb_expect(REG_TLAST_INFO, 0);
   endtask
 
   // ==========================================================================
@@ -935,6 +942,8 @@ module tmb_top_tb;
     apb_write(REG_CTRL, ctrl);
     release_streams();
 
+    while (u_fwd.position < 900) @(posedge core_clk);
+    apb_expect(REG_TLAST_INFO, 0);
     while (u_fwd.position < 1000) @(posedge core_clk);
     fork
       begin
@@ -960,17 +969,25 @@ module tmb_top_tb;
     apb_write(REG_BIST, 32'h1, 1'b1);
     apb_read(REG_SEQ_COUNT, data, 1'b1);
     apb_write(REG_IRQ_STATUS, 32'h7, 1'b1);
+    apb_read(REG_TLAST_INFO, data, 1'b1);
+    if (data !== 0) fail($sformatf("TLAST_INFO read in the core reset gives %h with PSLVERR", data));
+    apb_write(REG_TLAST_INFO, 32'hFFFF_FFFF, 1'b1);
     apb_expect(REG_CTRL, ctrl);
 
     selects_check_reset("mid-traffic reset");
-    core_reset_release();
     ready_edges = '{0, 0, 0};
-    for (int edge_count = 1; edge_count <= 9; edge_count++) begin
-      @(posedge core_clk);
-      if (fwd_tready && ready_edges[0] == 0) ready_edges[0] = edge_count;
-      if (rev_tready && ready_edges[1] == 0) ready_edges[1] = edge_count;
-      if (ckpt_tready && ready_edges[2] == 0) ready_edges[2] = edge_count;
-    end
+    fork
+      release_and_read("mid-traffic reset", 2);
+      begin
+        while (core_rst_n !== 1'b1) @(negedge core_clk);
+        for (int edge_count = 1; edge_count <= 9; edge_count++) begin
+          @(posedge core_clk);
+          if (fwd_tready && ready_edges[0] == 0) ready_edges[0] = edge_count;
+          if (rev_tready && ready_edges[1] == 0) ready_edges[1] = edge_count;
+          if (ckpt_tready && ready_edges[2] == 0) ready_edges[2] = edge_count;
+        end
+      end
+    join
     if (ready_edges[0] == 0 || ready_edges[1] == 0 || ready_edges[2] == 0) begin
       fail($sformatf("tready not high by the 8th edge after the core reset: fwd %0d, rev %0d, ckpt %0d",
                      ready_edges[0], ready_edges[1], ready_edges[2]));
@@ -987,103 +1004,393 @@ module tmb_top_tb;
     selects_check("after the core reset");
     apb_expect(REG_SEQ_COUNT, 1);
     apb_expect(REG_IRQ_STATUS, IRQ_SEQ_DONE);
+    apb_expect(REG_TLAST_INFO, 0);
     if (irq !== 1'b1) fail("no irq after the sequence");
   endtask
 
   // ==========================================================================
-  // Run: TLAST errors
+  // TLAST record expected from the ports
   // ==========================================================================
 
-  int watched_source = -1;
-  int watched_beat   = 0;
-  bit watched_seen   = 1'b0;
-  int edges_after    = 0;
-  bit ready_fault    = 1'b0;
+  localparam int FWD  = 0;
+  localparam int REV  = 1;
+  localparam int CKPT = 2;
+
+  // Every transfer since the last core reset is numbered within its pass and
+  // judged by the stream's tlast rule. The first edge with an offending
+  // transfer gives the expected TLAST_INFO.
+  longint      monitor_edge    = 0;
+  int          pass_beat [3]   = '{0, 0, 0};
+  longint      last_take [3]   = '{-1, -1, -1};
+  longint      take_before [3] = '{-1, -1, -1};
+  longint      take_after [3]  = '{-1, -1, -1};
+  bit          record_due      = 1'b0;
+  longint      record_edge     = -1;
+  logic [2:0]  record_flags    = '0;
+  logic [11:0] record_beat     = '0;
+  int          offending_edges = 0;
+  longint      irq_edge        = -1;
+  bit          ready_fault     = 1'b0;
 
-  // Every tready is low from the fourth edge after the offending beat's transfer
   always @(posedge core_clk) begin
-    if (watched_seen) begin
-      edges_after = edges_after + 1;
-      if (edges_after > 4 && core_rst_n && (fwd_tready || rev_tready || ckpt_tready)) begin
+    logic [2:0] take;
+    logic [2:0] last;
+    logic [2:0] offend;
+    int         first_beat;
+    int         length;
+    longint     previous [3];
+
+    monitor_edge = monitor_edge + 1;
+    take = {ckpt_tvalid === 1'b1 && ckpt_tready === 1'b1, rev_tvalid === 1'b1 && rev_tready === 1'b1,
+            fwd_tvalid === 1'b1 && fwd_tready === 1'b1};
+    last = {ckpt_tlast, rev_tlast, fwd_tlast};
+
+    if (core_rst_n !== 1'b1) begin
+      pass_beat       = '{0, 0, 0};
+      last_take       = '{-1, -1, -1};
+      record_due      = 1'b0;
+      record_edge     = -1;
+      record_flags    = '0;
+      record_beat     = '0;
+      offending_edges = 0;
+      irq_edge        = -1;
+      ready_fault     = 1'b0;
+    end else begin
+      offend     = '0;
+      first_beat = -1;
+      previous   = last_take;
+      for (int stream = 0; stream < 3; stream++) begin
+        if (take[stream]) begin
+          length         = (stream == CKPT) ? PASS_CKPT : PASS_FWD;
+          offend[stream] = (last[stream] !== (pass_beat[stream] == length - 1));
+          if (offend[stream] && first_beat < 0) first_beat = pass_beat[stream];
+          if (record_due && take_after[stream] < 0) take_after[stream] = monitor_edge;
+          last_take[stream] = monitor_edge;
+          pass_beat[stream] = (pass_beat[stream] + 1) % length;
+        end
+      end
+
+      if (offend != 3'b000) begin
+        offending_edges = offending_edges + 1;
+        if (!record_due) begin
+          record_due   = 1'b1;
+          record_edge  = monitor_edge;
+          record_flags = offend;
+          record_beat  = 12'(first_beat);
+          take_before  = previous;
+          take_after   = '{-1, -1, -1};
+        end
+      end
+
+      // Every tready is low from the fourth edge after the first offending transfer
+      if (record_due && monitor_edge - record_edge > 4 && (fwd_tready || rev_tready || ckpt_tready)) begin
         ready_fault = 1'b1;
       end
-    end else if ((watched_source == 0 && fwd_tvalid && fwd_tready && u_fwd.current == watched_beat) ||
-                 (watched_source == 2 && ckpt_tvalid && ckpt_tready && u_ckpt.current == watched_beat)) begin
-      watched_seen = 1'b1;
-      edges_after  = 0;
+
+      // The edge that raised irq
+      if (record_due && irq_edge < 0 && irq === 1'b1) begin
+        irq_edge = monitor_edge - 1;
+      end
     end
   end
 
-  // The flag of one beat is changed for the error and restored before the
+  function automatic logic [31:0] record_value();
+    return {4'd0, record_beat, 13'd0, record_flags};
+  endfunction
+
+  // ==========================================================================
+  // Core reset release with back-to-back reads
+  // ==========================================================================
+
+  // TLAST_INFO is read back to back from before the release. Reads that start
+  // while STATUS.core_in_reset is 1 get PSLVERR, and the first one after it
+  // falls must be served normally with 0. A read starts every second apb_pclk
+  // cycle, so releases with phase 1 and 2 between them put that read in the
+  // first and in the second cycle after the fall.
+  task automatic release_and_read(input string what, input int phase);
+    logic [31:0] data;
+    bit          error;
+    int          refused;
+
+    refused = 0;
+    fork
+      begin
+        forever begin
+          u_apb.read(REG_TLAST_INFO, data, error);
+          if (!error || refused >= 40) break;
+          if (data !== 0) fail($sformatf("%s: TLAST_INFO read in the core reset gives %h with PSLVERR", what, data));
+          refused = refused + 1;
+        end
+      end
+      begin
+        apb_cycles(phase);
+        core_reset_release();
+      end
+    join
+
+    if (refused == 0) fail($sformatf("%s: no read started before the core reset ended", what));
+    if (error) begin
+      fail($sformatf("%s: TLAST_INFO still refused %0d reads after the core reset", what, refused));
+    end else if (data !== 0) begin
+      fail($sformatf("%s: first TLAST_INFO read after the core reset gives %h", what, data));
+    end
+    apb_expect(REG_STATUS, 0, STATUS_IN_RESET);
+  endtask
+
+  // ==========================================================================
+  // Run: TLAST errors
+  // ==========================================================================
+
+  int inverted_stream [$];
+  int inverted_beat [$];
+
+  task automatic invert_last(input int stream, input int beat);
+    case (stream)
+      FWD:     u_fwd.last_flag[beat]  = !u_fwd.last_flag[beat];
+      REV:     u_rev.last_flag[beat]  = !u_rev.last_flag[beat];
+      default: u_ckpt.last_flag[beat] = !u_ckpt.last_flag[beat];
+    endcase
+  endtask
+
+  // The flag of a beat is inverted for an error and restored before the
   // restart, so that the restarted streams are correct
-  task automatic tlast_error(input string what, input int source, input int beat);
-    note(what);
-    if (source == 0) begin
-      u_fwd.last_flag[beat] = !u_fwd.last_flag[beat];
-    end else begin
-      u_ckpt.last_flag[beat] = !u_ckpt.last_flag[beat];
+  task automatic make_offending(input int stream, input int beat);
+    invert_last(stream, beat);
+    inverted_stream.push_back(stream);
+    inverted_beat.push_back(beat);
+  endtask
+
+  task automatic restore_beats();
+    while (inverted_stream.size() > 0) begin
+      invert_last(inverted_stream.pop_back(), inverted_beat.pop_back());
     end
-    watched_source = source;
-    watched_beat   = beat;
-    watched_seen   = 1'b0;
-    ready_fault    = 1'b0;
-    u_grad.ignore  = 1'b1;
+  endtask
+
+  task automatic set_limits(input int fwd_limit, input int rev_limit, input int ckpt_limit);
+    @(negedge core_clk);
+    u_fwd.limit  = fwd_limit;
+    u_rev.limit  = rev_limit;
+    u_ckpt.limit = ckpt_limit;
+  endtask
 
-    for (int cycle = 0; cycle < 6000 && !watched_seen; cycle++) begin
+  // Waits until each stream has transferred every beat up to its limit
+  task automatic wait_limits(input string what);
+    for (int cycle = 0; cycle < 4000; cycle++) begin
+      if (u_fwd.position >= u_fwd.limit && u_rev.position >= u_rev.limit && u_ckpt.position >= u_ckpt.limit) begin
+        return;
+      end
       @(posedge core_clk);
     end
-    if (!watched_seen) fail($sformatf("%s: the bad beat was never taken", what));
+    fail($sformatf("%s: streams stopped at fwd %0d, rev %0d, ckpt %0d before their limits", what,
+                   u_fwd.position, u_rev.position, u_ckpt.position));
+  endtask
+
+  // STATUS is polled from before the offending transfer, and TLAST_INFO is
+  // read in the transfer right after the first STATUS read that shows
+  // tlast_error. The flags and beat given are those that the case sets up,
+  // which the transfers seen at the ports must confirm.
+  task automatic tlast_check(input string what, input logic [2:0] flags, input int beat, input int cycles);
+    logic [31:0] status;
+    longint      deadline;
+    longint      irq_expected;
+
+    status   = 0;
+    deadline = core_cycle + cycles;
+    while ((status & STATUS_TLAST) == 0 && core_cycle < deadline) begin
+      apb_read(REG_STATUS, status);
+      if ((status & STATUS_TLAST) != 0 && !record_due) begin
+        fail($sformatf("%s: STATUS shows tlast_error before any offending transfer", what));
+      end
+    end
+    if ((status & STATUS_TLAST) == 0) begin
+      fail($sformatf("%s: no tlast_error in STATUS after %0d cycles", what, cycles));
+    end
+    apb_expect(REG_TLAST_INFO, record_value());
+
+    if (!record_due) begin
+      fail($sformatf("%s: the offending beat was never taken", what));
+    end else if (record_flags !== flags || record_beat !== 12'(beat)) begin
+      fail($sformatf("%s: the first offending edge has flags %b and beat %0d, not the %b and %0d set up",
+                     what, record_flags, record_beat, flags, beat));
+    end
+
+    // Interrupt two edges after a fwd or rev transfer and three after a ckpt one
     core_cycles(60);
-    if (irq !== 1'b1) fail($sformatf("%s: no irq", what));
+    irq_expected = record_edge + ((record_flags[1:0] != 2'b00) ? 2 : 3);
+    if (irq !== 1'b1) begin
+      fail($sformatf("%s: no irq", what));
+    end else if (irq_edge != irq_expected) begin
+      fail($sformatf("%s: irq rose at edge %0d, expected %0d", what, irq_edge - record_edge, irq_expected - record_edge));
+    end
     apb_expect(REG_STATUS, STATUS_TLAST, STATUS_TLAST);
     apb_expect(REG_IRQ_STATUS, IRQ_TLAST);
+  endtask
+
+  // After the case's checks every tready must have stayed low, TLAST_INFO
+  // still holds the first record, and a core reset with its accesses and
+  // release follows. The senders may stop first or keep offering through it.
+  task automatic tlast_reset(input string what, input bit mid_traffic, input int phase);
+    logic [31:0] data;
+
     core_cycles(200);
     if (ready_fault) fail($sformatf("%s: tready high after the fourth edge past the bad beat", what));
-    watched_source = -1;
-    watched_seen   = 1'b0;
-    if (source == 0) begin
-      u_fwd.last_flag[beat] = !u_fwd.last_flag[beat];
-    end else begin
-      u_ckpt.last_flag[beat] = !u_ckpt.last_flag[beat];
-    end
+    apb_expect(REG_TLAST_INFO, record_value());
+    restore_beats();
 
-    hold_streams();
+    if (!mid_traffic) hold_streams();
     core_reset_assert();
-    note("core reset");
+    note(mid_traffic ? "core reset with the senders offering" : "core reset");
+    u_fwd.limit  = 0;
+    u_rev.limit  = 0;
+    u_ckpt.limit = 0;
     restart_streams(0);
     selects_start();
     u_grad.ignore = 1'b0;
     apb_cycles(6);
+    apb_expect(REG_STATUS, STATUS_IN_RESET);
+    apb_read(REG_TLAST_INFO, data, 1'b1);
+    if (data !== 0) fail($sformatf("%s: TLAST_INFO read in the core reset gives %h with PSLVERR", what, data));
+    apb_write(REG_TLAST_INFO, 32'h0000_0000, 1'b1);
     selects_check_reset(what);
-    core_reset_release();
+
+    release_and_read(what, phase);
     apb_wait(REG_STATUS, STATUS_IN_RESET, 0, 20, "core domain after the reset");
     apb_expect(REG_STATUS, 0, STATUS_TLAST);
     apb_expect(REG_IRQ_STATUS, 0);
     if (irq !== 1'b0) fail($sformatf("%s: irq high after the core reset", what));
   endtask
 
+  task automatic tlast_start(input string what);
+    note(what);
+    u_grad.ignore = 1'b1;
+  endtask
+
   // Each error is followed by a core reset and a restart at pass 0, and a
-  // whole sequence follows the last one
+  // whole sequence follows the last one. Offending beats sit on the first and
+  // last beat of a pass and in between, alone and in one edge with another
+  // stream's.
   task automatic run_tlast_error();
-    watchdog_cycles = 35000;
+    logic [31:0] data;
+
+    watchdog_cycles = 60000;
     add_sequence(0, 8'hFF);
     start_run();
     apb_write(REG_CTRL, 32'hFF | IRQ_EN_TLAST);
 
-    // Unexpected TLAST on a parameter beat
+    // Unexpected ckpt tlast on a parameter beat, then a write to IRQ_STATUS
+    // and one to TLAST_INFO, which leave the record
+    tlast_start("unexpected ckpt tlast");
+    make_offending(CKPT, 20);
+    release_streams();
+    tlast_check("unexpected ckpt tlast", 3'b100, 20, 3000);
+    apb_write(REG_IRQ_STATUS, IRQ_TLAST);
+    apb_expect(REG_IRQ_STATUS, 0);
+    apb_expect(REG_TLAST_INFO, record_value());
+    apb_write(REG_TLAST_INFO, 32'hFFFF_FFFF, 1'b1);
+    apb_expect(REG_TLAST_INFO, record_value());
+    tlast_reset("unexpected ckpt tlast", 1'b0, 1);
+
+    // Missing ckpt tlast at the end of pass 0's checkpoints, with no forward
+    // data, then an APB reset alone, which leaves the record
+    tlast_start("missing ckpt tlast");
+    make_offending(CKPT, PASS_CKPT - 1);
+    set_limits(0, 0, u_ckpt.length);
+    tlast_check("missing ckpt tlast", 3'b100, PASS_CKPT - 1, 3000);
+    apb_presetn = 1'b0;
+    note("APB reset");
+    apb_cycles(5);
+    apb_reset_release();
+    apb_expect(REG_TLAST_INFO, record_value());
+    apb_expect(REG_STATUS, STATUS_TLAST, STATUS_TLAST | STATUS_IN_RESET);
+    apb_expect(REG_CTRL, CTRL_RESET);
+    core_cycles(4);
+    if (irq !== 1'b0) fail("irq high after the APB reset cleared its enable");
+    apb_write(REG_CTRL, 32'hFF | IRQ_EN_TLAST);
+    tlast_reset("missing ckpt tlast", 1'b0, 2);
+
+    // Unexpected fwd tlast at the full rate of a running pass, with no fwd
+    // beat after it, then a core reset with the other senders offering
+    tlast_start("unexpected fwd tlast");
+    make_offending(FWD, 300);
+    set_limits(301, u_rev.length, u_ckpt.length);
+    tlast_check("unexpected fwd tlast", 3'b001, 300, 3000);
+    if (take_after[FWD] >= 0) fail("unexpected fwd tlast: a fwd beat followed the offending one");
+    tlast_reset("unexpected fwd tlast", 1'b1, 1);
+
+    // Unexpected fwd tlast on the first beat of a pass
+    tlast_start("fwd tlast on beat 0");
+    make_offending(FWD, 0);
+    release_streams();
+    tlast_check("fwd tlast on beat 0", 3'b001, 0, 3000);
+    tlast_reset("fwd tlast on beat 0", 1'b0, 2);
+
+    // Back-to-back fwd transfers into the empty buffer, with no checkpoint
+    tlast_start("fwd tlast in back-to-back transfers");
+    make_offending(FWD, 1);
+    set_limits(4, 0, 0);
+    tlast_check("fwd tlast in back-to-back transfers", 3'b001, 1, 3000);
+    if (take_before[FWD] != record_edge - 1 || take_after[FWD] != record_edge + 1) begin
+      fail($sformatf("fwd tlast in back-to-back transfers: fwd transfers %0d edges before and %0d after the offending one",
+                     record_edge - take_before[FWD], take_after[FWD] - record_edge));
+    end
+    tlast_reset("fwd tlast in back-to-back transfers", 1'b0, 1);
+
+    // Missing fwd tlast on the last beat of pass 0
+    tlast_start("missing fwd tlast");
+    make_offending(FWD, PASS_FWD - 1);
     release_streams();
-    tlast_error("unexpected ckpt tlast", 2, 20);
+    tlast_check("missing fwd tlast", 3'b001, PASS_FWD - 1, 12000);
+    tlast_reset("missing fwd tlast", 1'b0, 2);
 
-    // Missing TLAST at the end of pass 0's checkpoints, with no forward data
-    @(negedge core_clk);
-    u_fwd.limit  = 0;
-    u_rev.limit  = 0;
-    u_ckpt.limit = u_ckpt.length;
-    tlast_error("missing ckpt tlast", 2, PASS_CKPT - 1);
+    // Unexpected rev tlast, then a core reset with the other senders offering
+    tlast_start("unexpected rev tlast");
+    make_offending(REV, 77);
+    release_streams();
+    tlast_check("unexpected rev tlast", 3'b010, 77, 3000);
+    tlast_reset("unexpected rev tlast", 1'b1, 1);
 
-    // Unexpected TLAST on a forward beat
+    // Missing rev tlast on the last beat of pass 0
+    tlast_start("missing rev tlast");
+    make_offending(REV, PASS_FWD - 1);
     release_streams();
-    tlast_error("unexpected fwd tlast", 0, 300);
+    tlast_check("missing rev tlast", 3'b010, PASS_FWD - 1, 12000);
+    tlast_reset("missing rev tlast", 1'b0, 2);
+
+    // fwd and rev offend at one edge, and both again at later edges, which
+    // change nothing
+    tlast_start("fwd and rev tlast at one edge");
+    set_limits(10, 3, PASS_CKPT);
+    wait_limits("fwd and rev tlast at one edge");
+    make_offending(FWD, 10);
+    make_offending(FWD, 11);
+    make_offending(REV, 3);
+    make_offending(REV, 4);
+    set_limits(12, 5, PASS_CKPT);
+    tlast_check("fwd and rev tlast at one edge", 3'b011, 10, 3000);
+    if (offending_edges < 2) fail("fwd and rev tlast at one edge: no offending transfer followed");
+    tlast_reset("fwd and rev tlast at one edge", 1'b0, 1);
+
+    // ckpt and fwd offend at one edge, and ckpt again at a later edge
+    tlast_start("ckpt and fwd tlast at one edge");
+    set_limits(2, 0, 20);
+    wait_limits("ckpt and fwd tlast at one edge");
+    make_offending(FWD, 2);
+    make_offending(CKPT, 20);
+    make_offending(CKPT, 21);
+    set_limits(3, 0, 22);
+    tlast_check("ckpt and fwd tlast at one edge", 3'b101, 2, 3000);
+    if (offending_edges < 2) fail("ckpt and fwd tlast at one edge: no offending transfer followed");
+    tlast_reset("ckpt and fwd tlast at one edge", 1'b1, 2);
+
+    // rev and ckpt offend at one edge
+    tlast_start("rev and ckpt tlast at one edge");
+    set_limits(0, 2, 30);
+    wait_limits("rev and ckpt tlast at one edge");
+    make_offending(REV, 2);
+    make_offending(CKPT, 30);
+    set_limits(0, 3, 31);
+    tlast_check("rev and ckpt tlast at one edge", 3'b110, 2, 3000);
+    tlast_reset("rev and ckpt tlast at one edge", 1'b0, 1);
 
     release_streams();
     wait_grad(sequence_end(0));
@@ -1091,6 +1398,8 @@ module tmb_top_tb;
     expect_sequence_accesses(8'hFF);
     selects_check("after the TLAST errors");
     apb_expect(REG_SEQ_COUNT, 1);
+    apb_expect(REG_TLAST_INFO, 0);
+    if (record_due) fail("an offending transfer in the sequence after the TLAST errors");
   endtask
 
   // ==========================================================================
