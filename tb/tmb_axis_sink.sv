// ============================================================================
// tmb_axis_sink.sv : AXI4-Stream sink, checker and back-pressure
// ============================================================================

`timescale 1ns/1ps

module tmb_axis_sink #(
  parameter int WIDTH = 512,
  parameter int DEPTH = 32768
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tvalid,
  output logic             tready,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tlast,
  input  logic             tuser
);

  // ==========================================================================
  // Expected beats
  // ==========================================================================

  logic [WIDTH-1:0] expected [DEPTH];
  bit               last_flag [DEPTH];
  bit               user_flag [DEPTH];
  realtime          arrival [DEPTH];
  longint           arrival_cycle [DEPTH];

  // Declaration values, because the testbench pushes the expected beats at time 0
  int     length        = 0;
  int     position      = 0;
  int     stall_percent = 0;
  bit     hold          = 1'b0;
  bit     ignore        = 1'b0;
  int     ignored       = 0;
  int     errors        = 0;
  int     reported      = 0;
  longint cycle         = 0;

  initial begin
    tready = 1'b0;
  end

  task automatic push(input logic [WIDTH-1:0] data, input bit last, input bit user);
    if (length >= DEPTH) begin
      $display("%m: expected beats exceed %0d", DEPTH);
      errors = errors + 1;
      return;
    end
    expected[length]  = data;
    last_flag[length] = last;
    user_flag[length] = user;
    length            = length + 1;
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (tvalid && tready && ignore) begin
      ignored = ignored + 1;
    end else if (tvalid && tready) begin
      if (position >= length) begin
        errors = errors + 1;
        if (reported < 10) begin
          $display("%m: unexpected beat %0d at %0.3f ns", position, $realtime);
          reported = reported + 1;
        end
      end else begin
        arrival[position]       = $realtime;
        arrival_cycle[position] = cycle;
        if (tdata !== expected[position] || tlast !== last_flag[position] || tuser !== user_flag[position]) begin
          errors = errors + 1;
          if (reported < 10) begin
            $display("%m: beat %0d mismatch at %0.3f ns: tlast %b (expected %b), tuser %b (expected %b)",
                     position, $realtime, tlast, last_flag[position], tuser, user_flag[position]);
            for (int lane = 0; lane < WIDTH / 32; lane++) begin
              if (tdata[32*lane +: 32] !== expected[position][32*lane +: 32]) begin
                $display("%m:   word %2d: %h, expected %h", lane, tdata[32*lane +: 32], expected[position][32*lane +: 32]);
              end
            end
            reported = reported + 1;
          end
        end
        position = position + 1;
      end
    end

    tready <= !hold && ($urandom_range(99) >= stall_percent);
  end

  // ==========================================================================
  // Protocol
  // ==========================================================================

  property held_until_taken;
    @(posedge clk) disable iff (!rst_n)
      tvalid && !tready |=> tvalid && $stable(tdata) && $stable(tlast) && $stable(tuser);
  endproperty

  property known_control;
    @(posedge clk) disable iff (!rst_n)
      !$isunknown(tvalid) && (!tvalid || !$isunknown({tlast, tuser}));
  endproperty

  // Failures are counted rather than stopping the run, so that the run still
  // ends with its verdict line
  assert property (held_until_taken)
    else begin
      $display("%m: beat changed or withdrawn before it was taken at %0.3f ns", $realtime);
      errors = errors + 1;
    end

  assert property (known_control)
    else begin
      $display("%m: unknown tvalid, or tlast or tuser of a valid beat, at %0.3f ns", $realtime);
      errors = errors + 1;
    end

endmodule
