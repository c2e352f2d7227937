// ============================================================================
// tmb_mbist.sv : March C- controller for every SRAM
// ============================================================================

module tmb_mbist #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  tile_enable,
  output logic        busy,
  output logic        done,
  output logic [19:0] fail,
  output logic        bist_active,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata_bit,
  output logic        bist_check,
  output logic        bist_expect_bit,
  input  logic [19:0] bist_fail_in
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Cycles from the last read broadcast until every checker's flag is back.
  // Each column stage delays the broadcast by one cycle and the returning
  // fail flags by another, so the tail grows by two cycles a stage.
  localparam int TAIL_CYCLES = 4 + 2 * STAGES;
  localparam int COUNT_WIDTH = $clog2(TAIL_CYCLES);

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    MARCH,
    TAIL
  } phase_t;

  // ==========================================================================
  // Sequence state
  // ==========================================================================

  phase_t                 phase;
  logic [2:0]             element;
  logic                   write_op;
  logic [7:0]             address;
  logic [COUNT_WIDTH-1:0] wait_count;
  logic [7:0]             tested_tiles;

  logic       element_has_read;
  logic       element_has_write;
  logic       element_down;
  logic       element_end;
  logic [2:0] next_element;
  logic       next_has_read;
  logic       next_down;

  assign element_has_read  = (element != 3'd0);
  assign element_has_write = (element != LAST_ELEMENT);
  assign element_down      = (element == 3'd3) || (element == 3'd4);
  assign element_end       = element_down ? (address == 8'h00) : (address == 8'hFF);
  assign next_element      = element + 3'd1;
  assign next_has_read     = (next_element != 3'd0);
  assign next_down         = (next_element == 3'd3) || (next_element == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= IDLE;
      element    <= 3'd0;
      write_op   <= 1'b0;
      address    <= 8'h00;
      wait_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= LEAD;
            wait_count <= '0;
          end
        end

        LEAD: begin
          wait_count <= wait_count + COUNT_WIDTH'(1);
          if (wait_count == COUNT_WIDTH'(1)) begin
            phase    <= MARCH;
            element  <= 3'd0;
            write_op <= 1'b1;
            address  <= 8'h00;
          end
        end

        MARCH: begin
          if (!write_op && element_has_write) begin
            write_op <= 1'b1;
          end else if (!element_end) begin
            write_op <= !element_has_read;
            address  <= element_down ? (address - 8'd1) : (address + 8'd1);
          end else if (element != LAST_ELEMENT) begin
            element  <= next_element;
            write_op <= !next_has_read;
            address  <= next_down ? 8'hFF : 8'h00;
          end else begin
            phase      <= TAIL;
            wait_count <= '0;
          end
        end

        TAIL: begin
          wait_count <= wait_count + COUNT_WIDTH'(1);
          if (wait_count == COUNT_WIDTH'(TAIL_CYCLES - 1)) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Status and result
  // ==========================================================================

  logic [19:0] tested;
  logic        finishing;

  assign finishing = (phase == TAIL) && (wait_count == COUNT_WIDTH'(TAIL_CYCLES - 1));

  for (genvar tile = 0; tile < 8; tile++) begin : g_tested
    assign tested[2*tile]   = tested_tiles[tile];
    assign tested[2*tile+1] = tested_tiles[tile];
  end
  assign tested[19:16] = 4'hF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      fail         <= '0;
      tested_tiles <= '0;
    end else if ((phase == IDLE) && start) begin
      busy         <= 1'b1;
      done         <= 1'b0;
      fail         <= '0;
      tested_tiles <= tile_enable;
    end else if (finishing) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= bist_fail_in & tested;
    end
  end

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  logic read_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active     <= 1'b0;
      bist_ce         <= 1'b0;
      bist_we         <= 1'b0;
      bist_addr       <= 8'h00;
      bist_wdata_bit  <= 1'b0;
      bist_check      <= 1'b0;
      bist_expect_bit <= 1'b0;
      read_expect     <= 1'b0;
    end else begin
      bist_active     <= (phase != IDLE);
      bist_ce         <= (phase == MARCH);
      bist_we         <= (phase == MARCH) && write_op;
      bist_addr       <= address;
      bist_wdata_bit  <= (element == 3'd1) || (element == 3'd3);
      read_expect     <= (element == 3'd2) || (element == 3'd4);
      bist_check      <= bist_ce && !bist_we;
      bist_expect_bit <= read_expect;
    end
  end

endmodule
