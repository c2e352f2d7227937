// ============================================================================
// tmb_bank_mux.sv : SRAM port select and BIST checker
// ============================================================================

module tmb_bank_mux #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tile_enable,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  output logic [WIDTH-1:0] func_rdata,
  input  logic             bist_active,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wdata_bit,
  input  logic             bist_check,
  input  logic             bist_expect_bit,
  output logic             bist_fail,
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [WIDTH-1:0] sram_wdata,
  input  logic [WIDTH-1:0] sram_rdata
);

  // ==========================================================================
  // Local copy of the broadcast
  // ==========================================================================

  // The broadcast is registered once more beside the SRAM, which sees it one
  // cycle after the column stage or, for a checkpoint SRAM, the controller.
  logic       active;
  logic       ce;
  logic       we;
  logic [7:0] addr;
  logic       wdata_bit;
  logic       check;
  logic       expect_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ce     <= 1'b0;
      check  <= 1'b0;
    end else begin
      active <= bist_active;
      ce     <= bist_active && bist_ce && tile_enable;
      check  <= bist_check && ce && !we;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active) begin
      we         <= bist_we;
      addr       <= bist_addr;
      wdata_bit  <= bist_wdata_bit;
      expect_bit <= bist_expect_bit;
    end
  end

  // ==========================================================================
  // Port select
  // ==========================================================================

  assign sram_ce    = active ? ce : func_ce;
  assign sram_we    = active ? we : func_we;
  assign sram_addr  = active ? addr : func_addr;
  assign sram_wdata = active ? {WIDTH{wdata_bit}} : func_wdata;
  assign func_rdata = sram_rdata;

  // ==========================================================================
  // Checker
  // ==========================================================================

  logic mismatch;

  assign mismatch = (sram_rdata != {WIDTH{expect_bit}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_active && !active) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
