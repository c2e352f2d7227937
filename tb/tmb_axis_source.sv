// ============================================================================
// tmb_axis_source.sv : AXI4-Stream source with random gaps
// ============================================================================

`timescale 1ns/1ps

module tmb_axis_source #(
  parameter int WIDTH = 512,
  parameter int DEPTH = 16384
) (
  input  logic             clk,
  output logic             tvalid,
  input  logic             tready,
  output logic [WIDTH-1:0] tdata,
  output logic             tlast,
  output logic             tuser
);

  // ==========================================================================
  // Program
  // ==========================================================================

  logic [WIDTH-1:0] beats [DEPTH];
  bit               last_flag [DEPTH];
  bit               user_flag [DEPTH];

  // Declaration values, because the testbench fills the program at time 0
  int length      = 0;
  int position    = 0;
  int limit       = 0;
  int gap_percent = 0;
  bit hold        = 1'b0;
  int restart_to  = 0;
  bit restart     = 1'b0;
  int accepted    = 0;
  int current     = 0;
  bit overflow    = 1'b0;

  initial begin
    tvalid = 1'b0;
    tdata  = '0;
    tlast  = 1'b0;
    tuser  = 1'b0;
  end

  task automatic push(input logic [WIDTH-1:0] data, input bit last, input bit user);
    if (length >= DEPTH) begin
      $display("%m: program exceeds %0d beats", DEPTH);
      overflow = 1'b1;
      return;
    end
    beats[length]     = data;
    last_flag[length] = last;
    user_flag[length] = user;
    length            = length + 1;
  endtask

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A restart drops the beat on the bus, as a sender does when it is told to
  // begin again, because the receiver's tready is low in reset.
  always @(posedge clk) begin
    bit offer;

    offer = tvalid;
    if (tvalid && tready) begin
      position = position + 1;
      accepted = accepted + 1;
      offer    = 1'b0;
    end

    if (restart) begin
      position = restart_to;
      restart  = 1'b0;
      offer    = 1'b0;
    end

    if (!offer && !hold && position < length && position < limit) begin
      offer = ($urandom_range(99) >= gap_percent);
    end

    tvalid <= offer;
    if (offer) begin
      current <= position;
      tdata   <= beats[position];
      tlast   <= last_flag[position];
      tuser   <= user_flag[position];
    end else begin
      tdata   <= 'x;
      tlast   <= 1'b0;
      tuser   <= 1'b0;
    end
  end

endmodule
