// ============================================================================
// fakeram_256x64.sv : simulation model of the 256 x 64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int WORDS = 256;
  localparam int BITS  = 64;

  logic [BITS-1:0] memory [WORDS];

  // ==========================================================================
  // Identity and injected fault
  // ==========================================================================

  int   index;
  int   fault_index;
  int   fault_bit;
  int   fault_value;
  logic fault_active;
  logic four_state;
  logic probe;

  initial begin
    probe        = 1'bx;
    four_state   = $isunknown(probe);
    index        = tmb_sram_stats_pkg::sram_index($sformatf("%m"));
    fault_active = 1'b0;
    fault_bit    = 0;
    fault_value  = 0;
    if ($value$plusargs("sram_fault=%d", fault_index)) begin
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
        fault_bit = 0;
      end
      if (!$value$plusargs("sram_fault_value=%d", fault_value)) begin
        fault_value = 0;
      end
      fault_active = (index >= 0) && (fault_index == index) && (fault_bit >= 0) && (fault_bit < BITS);
    end
  end

  // A two-state simulator cannot hold X, so an unknown word becomes random
  // there: reading it still gives wrong data.
  function automatic logic [BITS-1:0] unknown_word();
    logic [BITS-1:0] word;
    if (four_state) begin
      word = 'x;
    end else begin
      for (int part = 0; part < BITS; part += 32) begin
        word[part +: 32] = $urandom;
      end
    end
    return word;
  endfunction

  function automatic logic [BITS-1:0] with_fault(logic [BITS-1:0] word);
    logic [BITS-1:0] faulty;
    faulty = word;
    if (fault_active) begin
      faulty[fault_bit] = fault_value[0];
    end
    return faulty;
  endfunction

  // ==========================================================================
  // Array and registered read
  // ==========================================================================

  always @(posedge clk) begin
    if ((ce_in === 1'b1) && !$isunknown(we_in) && !$isunknown(addr_in)) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= unknown_word();
      end else begin
        rd_out <= with_fault(memory[addr_in]);
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= unknown_word();
    end else begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= unknown_word();
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always @(posedge clk) begin
    if ((index >= 0) && (ce_in === 1'b1)) begin
      tmb_sram_stats_pkg::selects[index]++;
      if (we_in === 1'b1) begin
        tmb_sram_stats_pkg::writes[index]++;
      end else begin
        tmb_sram_stats_pkg::reads[index]++;
      end
      if (tmb_sram_stats_pkg::march_on) begin
        tmb_sram_stats_pkg::march_access(index, we_in, addr_in, (wd_in === '0) ? 0 : (wd_in === '1) ? 1 : 2);
      end
    end
  end

endmodule
