// ============================================================================
// tmb_grad_out.sv : result gathering, output buffer and port registers
// ============================================================================

module tmb_grad_out #(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // Tile results, valid as the capture controls say
  input  logic [7:0]          tile_enable,
  input  logic [7:0][31:0]    tile_gr_data,
  input  logic [7:0][63:0]    tile_par_data,
  input  logic                cap_gr_valid,
  input  logic [1:0]          cap_gr_channel,
  input  logic                cap_par_valid,
  input  logic [1:0]          cap_par_beat,

  // Occupancy for the sequencer
  output logic [3:0]          count,
  output logic                busy,
  output logic                last_sent,

  // Gradient stream
  output logic                grad_tvalid,
  input  logic                grad_tready,
  output logic [511:0]        grad_tdata,
  output logic                grad_tlast,
  output logic                grad_tuser
);

  localparam int PTR = $clog2(DEPTH);

  // ==========================================================================
  // Gather
  // ==========================================================================

  // Channels 0 to 2 of a token are held here; channel 3 is taken straight
  // from the tiles as both beats are written.
  logic [7:0][31:0] lane_data;
  logic [7:0][63:0] par_data;
  logic [31:0]      gather [8][3];

  for (genvar j = 0; j < 8; j++) begin : g_mask
    assign lane_data[j] = tile_enable[j] ? tile_gr_data[j] : 32'd0;
    assign par_data[j]  = tile_enable[j] ? tile_par_data[j] : 64'd0;
  end

  for (genvar j = 0; j < 8; j++) begin : g_gather
    for (genvar n = 0; n < 3; n++) begin : g_channel
      always_ff @(posedge clk) begin
        if (cap_gr_valid && (cap_gr_channel == 2'(n))) begin
          gather[j][n] <= lane_data[j];
        end
      end
    end
  end

  // Lane 4j + n of half h comes from tile 4h + j
  logic [511:0] token_beat [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar j = 0; j < 4; j++) begin : g_tile
      assign token_beat[h][128 * j +: 32]      = gather[4 * h + j][0];
      assign token_beat[h][128 * j + 32 +: 32] = gather[4 * h + j][1];
      assign token_beat[h][128 * j + 64 +: 32] = gather[4 * h + j][2];
      assign token_beat[h][128 * j + 96 +: 32] = lane_data[4 * h + j];
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [511:0]   buffer_data [DEPTH];
  logic [DEPTH-1:0] buffer_last;
  logic [DEPTH-1:0] buffer_user;
  logic [PTR-1:0] write_ptr;
  logic [PTR-1:0] read_ptr;
  logic           write_token;
  logic           write_par;
  logic           read;
  logic [3:0]     count_next;

  assign write_token = cap_gr_valid && (cap_gr_channel == 2'd3);
  assign write_par   = cap_par_valid;
  assign read        = (count != 4'd0) && (!grad_tvalid || grad_tready);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic token_first;
    logic token_second;
    logic par_here;

    assign token_first  = write_token && (write_ptr == PTR'(e));
    assign token_second = write_token && (write_ptr == PTR'(e - 1 + DEPTH));
    assign par_here     = write_par && (write_ptr == PTR'(e));

    always_ff @(posedge clk) begin
      if (token_first) begin
        buffer_data[e] <= token_beat[0];
        buffer_last[e] <= 1'b0;
        buffer_user[e] <= 1'b0;
      end else if (token_second) begin
        buffer_data[e] <= token_beat[1];
        buffer_last[e] <= 1'b0;
        buffer_user[e] <= 1'b0;
      end else if (par_here) begin
        buffer_data[e] <= par_data;
        buffer_last[e] <= (cap_par_beat == 2'd3);
        buffer_user[e] <= 1'b1;
      end
    end
  end

  assign count_next = count
                    + (write_token ? 4'd2 : 4'd0)
                    + (write_par ? 4'd1 : 4'd0)
                    - (read ? 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= 4'd0;
    end else begin
      if (write_token) begin
        write_ptr <= write_ptr + PTR'(2);
      end else if (write_par) begin
        write_ptr <= write_ptr + PTR'(1);
      end
      if (read) begin
        read_ptr <= read_ptr + PTR'(1);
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

  a_one_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_token && write_par))
    else $error("token and parameter beats written together");

endmodule
