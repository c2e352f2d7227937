// ============================================================================
// tmb_fp_mul_tb.sv : unit bench of both multiplier variants
// ============================================================================

module tmb_fp_mul_tb;

  localparam int LATENCY = tmb_pkg::FP_MUL_LATENCY;
  localparam int MAX_VECTORS = 200000;

  logic        clk = 1'b0;
  logic        en  = 1'b0;
  logic [31:0] a   = '0;
  logic [31:0] b   = '0;
  logic [31:0] y_full;
  logic [31:0] y_short;

  always #5 clk = !clk;

  tmb_fp_mul #(.B_BF16(0)) u_full  (.clk(clk), .en(en), .a(a), .b(b), .y(y_full));
  tmb_fp_mul #(.B_BF16(1)) u_short (.clk(clk), .en(en), .a(a), .b(b), .y(y_short));

  // Vectors
  logic [31:0] vec_a     [MAX_VECTORS];
  logic [31:0] vec_b     [MAX_VECTORS];
  logic [31:0] vec_full  [MAX_VECTORS];
  logic [31:0] vec_short [MAX_VECTORS];
  int          count;

  initial begin
    string path;
    int    file;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (count < MAX_VECTORS && $fscanf(file, "%h %h %h %h\n", vec_a[count], vec_b[count], vec_full[count], vec_short[count]) == 4) begin
      count++;
    end
    $fclose(file);
  end

  // Expected values ride alongside the pipeline
  logic [31:0] pipe_full  [LATENCY];
  logic [31:0] pipe_short [LATENCY];
  logic        pipe_valid [LATENCY];
  logic        driven;
  int          index;

  always @(posedge clk) begin
    if (en) begin
      for (int i = LATENCY - 1; i > 0; i--) begin
        pipe_full[i]  <= pipe_full[i-1];
        pipe_short[i] <= pipe_short[i-1];
        pipe_valid[i] <= pipe_valid[i-1];
      end
      pipe_full[0]  <= driven ? vec_full[index] : '0;
      pipe_short[0] <= driven ? vec_short[index] : '0;
      pipe_valid[0] <= driven;
    end
  end

  // Drive, check
  int   passed = 0;
  int   failed = 0;
  logic stepped = 1'b0;

  function automatic logic pipe_busy();
    logic busy;
    busy = 1'b0;
    for (int i = 0; i < LATENCY; i++) begin
      busy |= pipe_valid[i];
    end
    return busy;
  endfunction

  // A stopped multiplier holds every register, because its clock gate
  // stands for the enable. The operands change while it is stopped.
  logic [94:0] full_state;
  logic [94:0] short_state;
  int          held_failed = 0;

  assign full_state  = {u_full.s1_sign, u_full.s1_nan, u_full.s1_inf, u_full.s1_zero, u_full.s1_exp,
                        48'(u_full.s1_product), u_full.y};
  assign short_state = {u_short.s1_sign, u_short.s1_nan, u_short.s1_inf, u_short.s1_zero, u_short.s1_exp,
                        48'(u_short.s1_product), u_short.y};

  always @(posedge clk) begin
    logic        edge_en;
    logic [94:0] full_before;
    logic [94:0] short_before;

    edge_en      = en;
    full_before  = full_state;
    short_before = short_state;
    #1;
    if (edge_en === 1'b0 && (full_state !== full_before || short_state !== short_before)) begin
      held_failed++;
      if (held_failed <= 10) begin
        $display("hold mismatch: registers changed while stopped, %h to %h, %h to %h",
                 full_before, full_state, short_before, short_state);
      end
    end
  end

  initial begin
    for (int i = 0; i < LATENCY; i++) begin
      pipe_valid[i] = 1'b0;
    end
    driven = 1'b0;
    index  = 0;
    #1;

    forever begin
      @(negedge clk);
      if (stepped && pipe_valid[LATENCY-1]) begin
        if (y_full === pipe_full[LATENCY-1] && y_short === pipe_short[LATENCY-1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch: got %h %h, expected %h %h", y_full, y_short, pipe_full[LATENCY-1], pipe_short[LATENCY-1]);
          end
        end
      end
      if (stepped && driven) begin
        index++;
      end
      if (index >= count && !pipe_busy()) begin
        break;
      end

      driven  = (index < count);
      a       = driven ? vec_a[index] : $urandom;
      b       = driven ? vec_b[index] : $urandom;
      en      = ($urandom_range(0, 7) != 0);
      stepped = en;
    end

    $display("%0d registers changed while stopped", held_failed);
    failed = failed + held_failed;
    $display("tmb_fp_mul: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "multiplier bench failed");
    end
    $finish;
  end

endmodule
