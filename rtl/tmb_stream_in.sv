// ============================================================================
// tmb_stream_in.sv : stream slice edge register and buffer
// ============================================================================

module tmb_stream_in #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       accept,
  input  logic                       s_tvalid,
  output logic                       s_tready,
  input  logic [WIDTH-1:0]           s_tdata,
  input  logic                       s_tlast,
  input  logic                       s_tuser,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [WIDTH-1:0]           head0_data,
  output logic                       head0_last,
  output logic                       head0_user,
  output logic [WIDTH-1:0]           head1_data,
  output logic                       head1_last,
  output logic                       head1_user,
  input  logic [1:0]                 pop
);

  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // ==========================================================================
  // Edge register
  // ==========================================================================

  logic             take;
  logic             edge_valid;
  logic [WIDTH-1:0] edge_data;
  logic             edge_last;
  logic             edge_user;

  assign take = s_tvalid && s_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      edge_data <= s_tdata;
      edge_last <= s_tlast;
      edge_user <= s_tuser;
    end
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_plus_one;
  logic [COUNT_BITS-1:0]   count_next;
  logic [COUNT_BITS:0]     committed;
  logic                    ready;

  function automatic logic [POINTER_BITS-1:0] advance(
    input logic [POINTER_BITS-1:0] pointer,
    input logic [1:0]              step
  );
    logic [POINTER_BITS+1:0] sum;
    sum = {2'b00, pointer} + {{POINTER_BITS{1'b0}}, step};
    if (sum >= (POINTER_BITS+2)'(DEPTH)) begin
      sum = sum - (POINTER_BITS+2)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  assign read_next     = advance(read_pointer, pop);
  assign write_next    = advance(write_pointer, {1'b0, edge_valid});
  assign read_plus_one = advance(read_pointer, 2'd1);
  assign count_next    = count - COUNT_BITS'(pop) + COUNT_BITS'(edge_valid);

  // Room is judged on the next state, with this cycle's pop, so that a beat
  // taken in the next cycle still fits after it has passed the edge register.
  assign committed = {1'b0, count_next} + (COUNT_BITS+1)'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      ready         <= 1'b0;
    end else begin
      read_pointer  <= read_next;
      write_pointer <= write_next;
      count         <= count_next;
      ready         <= accept && (committed < (COUNT_BITS+1)'(DEPTH));
    end
  end

  // The synchronizer's reset asserts at once, so no beat is taken in the
  // cycle in which the reset arrives.
  assign s_tready = ready && rst_n;

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_user;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (edge_valid && (write_pointer == entry)) begin
        entry_data[entry] <= edge_data;
        entry_last[entry] <= edge_last;
        entry_user[entry] <= edge_user;
      end
    end
  end

  assign head0_data = entry_data[read_pointer];
  assign head0_last = entry_last[read_pointer];
  assign head0_user = entry_user[read_pointer];
  assign head1_data = entry_data[read_plus_one];
  assign head1_last = entry_last[read_plus_one];
  assign head1_user = entry_user[read_plus_one];

endmodule
