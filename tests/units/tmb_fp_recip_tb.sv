// ============================================================================
// tmb_fp_recip_tb.sv : unit bench of the reciprocal
// ============================================================================

module tmb_fp_recip_tb;

  localparam int LATENCY = tmb_pkg::FP_RECIP_LATENCY;
  localparam int MAX_VECTORS = 200000;

  logic        clk = 1'b0;
  logic        en  = 1'b0;
  logic [31:0] a   = '0;
  logic [31:0] y;

  always #5 clk = !clk;

  tmb_fp_recip u_recip (.clk(clk), .en(en), .a(a), .y(y));

  // Vectors
  logic [31:0] vec_a     [MAX_VECTORS];
  logic [31:0] vec_y     [MAX_VECTORS];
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
    while (count < MAX_VECTORS && $fscanf(file, "%h %h\n", vec_a[count], vec_y[count]) == 2) begin
      count++;
    end
    $fclose(file);
  end

  // Expected values ride alongside the pipeline
  logic [31:0] pipe_y     [LATENCY];
  logic        pipe_valid [LATENCY];
  logic        driven;
  int          index;

  always @(posedge clk) begin
    if (en) begin
      for (int i = LATENCY - 1; i > 0; i--) begin
        pipe_y[i]     <= pipe_y[i-1];
        pipe_valid[i] <= pipe_valid[i-1];
      end
      pipe_y[0]     <= driven ? vec_y[index] : '0;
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
        if (y === pipe_y[LATENCY-1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch: got %h, expected %h", y, pipe_y[LATENCY-1]);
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
      en      = ($urandom_range(0, 7) != 0);
      stepped = en;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "reciprocal bench failed");
    end
    $finish;
  end

endmodule
