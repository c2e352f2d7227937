// ============================================================================
// tmb_bist_stage.sv : BIST broadcast and fail registers of one column
// ============================================================================

module tmb_bist_stage #(
  parameter int FLAGS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_active,
  input  logic             in_ce,
  input  logic             in_we,
  input  logic [7:0]       in_addr,
  input  logic             in_wdata_bit,
  input  logic             in_check,
  input  logic             in_expect_bit,
  output logic             out_active,
  output logic             out_ce,
  output logic             out_we,
  output logic [7:0]       out_addr,
  output logic             out_wdata_bit,
  output logic             out_check,
  output logic             out_expect_bit,
  input  logic [FLAGS-1:0] fail_in,
  output logic [FLAGS-1:0] fail_out
);

  logic running;

  assign running = in_active || out_active;

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_ce     <= 1'b0;
      out_check  <= 1'b0;
    end else if (running) begin
      out_active <= in_active;
      out_ce     <= in_ce;
      out_check  <= in_check;
    end
  end

  always_ff @(posedge clk) begin
    if (in_active) begin
      out_we         <= in_we;
      out_addr       <= in_addr;
      out_wdata_bit  <= in_wdata_bit;
      out_expect_bit <= in_expect_bit;
    end
  end

  // ==========================================================================
  // Fail flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (running) begin
      fail_out <= fail_in;
    end
  end

endmodule
