// ============================================================================
// tmb_grad_out.sv : result gathering, output buffer and port registers
// ============================================================================

module tmb_grad_out #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // Tile results, valid as the capture controls say
  input  logic [7:0]       tile_enable,
  input  logic [7:0][31:0] tile_gr_data,
  input  logic [7:0][63:0] tile_par_data,
  input  logic             cap_gr_valid,
  input  logic [1:0]       cap_gr_channel,
  input  logic             cap_par_valid,
  input  logic [1:0]       cap_par_beat,

  // Occupancy for the sequencer
  output logic [3:0]       count,
  output logic             busy,
  output logic             last_sent,

  // Gradient stream
  output logic             grad_tvalid,
  input  logic             grad_tready,
  output logic [511:0]     grad_tdata,
  output logic             grad_tlast,
  output logic             grad_tuser
);

  localparam int PTR = $clog2(DEPTH);

  // ==========================================================================
  // Gather
  // ==========================================================================

  // Channels 0 to 2 of a token wait here. Channel 3 goes straight from the
  // tiles into the buffer with them, so a token is written at one edge.
  logic [7:0]  take_gr;
  logic [7:0]  take_par;
  logic [31:0] gather [8][3];

  for (genvar j = 0; j < 8; j++) begin : g_select
    assign take_gr[j]  = tile_enable[j] && !cap_par_valid;
    assign take_par[j] = tile_enable[j] && cap_par_valid;
  end

  for (genvar j = 0; j < 8; j++) begin : g_gather
    for (genvar n = 0; n < 3; n++) begin : g_channel
      always_ff @(posedge clk) begin
        if (cap_gr_valid && (cap_gr_channel == 2'(n))) begin
          gather[j][n] <= tile_gr_data[j];
        end
      end
    end
  end

  // ==========================================================================
  // Entry inputs
  // ==========================================================================

  // A token takes an even entry (half 0) and the odd one after it (half 1).
  // Parameter beats come in fours, so a token always starts on an even entry.
  // Lane l of a token half comes from tile 4h + l / 4, lane l of a parameter
  // beat from tile l, and a disabled tile's lanes are written as zero.
  logic [511:0] entry_in [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar l = 0; l < 16; l++) begin : g_lane
      localparam int TILE    = 4 * h + l / 4;
      localparam int CHANNEL = l % 4;

      logic [31:0] token_lane;

      if (CHANNEL == 3) begin : g_direct
        assign token_lane = {32{take_gr[TILE]}} & tile_gr_data[TILE];
      end else begin : g_gathered
        assign token_lane = {32{take_gr[TILE]}} & gather[TILE][CHANNEL];
      end

      assign entry_in[h][32 * l +: 32] = token_lane
                                       | ({32{take_par[l / 2]}} & tile_par_data[l / 2][32 * (l % 2) +: 32]);
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [511:0]     buffer_data [DEPTH];
  logic [DEPTH-1:0] buffer_last;
  logic [DEPTH-1:0] buffer_user;
  logic [PTR-1:0]   write_ptr;
  logic [PTR-1:0]   read_ptr;
  logic             token_done;
  logic             read;
  logic [3:0]       count_next;

  function automatic logic [PTR-1:0] step(input logic [PTR-1:0] pointer, input int amount);
    logic [PTR:0] sum;
    sum = {1'b0, pointer} + (PTR+1)'(amount);
    if (sum >= (PTR+1)'(DEPTH)) begin
      sum = sum - (PTR+1)'(DEPTH);
    end
    return sum[PTR-1:0];
  endfunction

  assign token_done = cap_gr_valid && (cap_gr_channel == 2'd3);
  assign read       = (count != 4'd0) && (!grad_tvalid || grad_tready);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic token_here;
    logic par_here;

    assign token_here = token_done && (write_ptr == PTR'(e - (e % 2)));
    assign par_here   = cap_par_valid && (write_ptr == PTR'(e));

    always_ff @(posedge clk) begin
      if (token_here || par_here) begin
        buffer_data[e] <= entry_in[e % 2];
        buffer_last[e] <= par_here && (cap_par_beat == 2'd3);
        buffer_user[e] <= par_here;
      end
    end
  end

  assign count_next = count
                    + (token_done ? 4'd2 : 4'd0)
                    + (cap_par_valid ? 4'd1 : 4'd0)
                    - (read ? 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= 4'd0;
    end else begin
      if (token_done) begin
        write_ptr <= step(write_ptr, 2);
      end else if (cap_par_valid) begin
        write_ptr <= step(write_ptr, 1);
      end
      if (read) begin
        read_ptr <= step(read_ptr, 1);
      end
      count <= count_next;
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_tvalid <= 1'b0;
    end else if (read) begin
      grad_tvalid <= 1'b1;
    end else if (grad_tready) begin
      grad_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      grad_tdata <= buffer_data[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_tlast <= 1'b0;
      grad_tuser <= 1'b0;
    end else if (read) begin
      grad_tlast <= buffer_last[read_ptr];
      grad_tuser <= buffer_user[read_ptr];
    end
  end

  assign busy      = (count != 4'd0) || grad_tvalid;
  assign last_sent = grad_tvalid && grad_tready && grad_tlast;

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    count_next <= 4'(DEPTH))
    else $error("output buffer overflow");

  a_one_source : assert property (@(posedge clk) disable iff (!rst_n)
    !(cap_gr_valid && cap_par_valid))
    else $error("token and parameter results captured together");

  a_token_even : assert property (@(posedge clk) disable iff (!rst_n)
    token_done |-> !write_ptr[0])
    else $error("token does not start on an even entry");

endmodule
