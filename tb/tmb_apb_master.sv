// ============================================================================
// tmb_apb_master.sv : APB3 master for register access
// ============================================================================

`timescale 1ns/1ps

module tmb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Inputs change a little after the clock edge. A process woken by the edge
  // may otherwise change an input before the design has sampled it.
  localparam realtime DRIVE_DELAY = 0.2;

  int      wait_limit = 2000;
  int      timeouts   = 0;
  realtime aligned_at = -1.0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // Moves to just after the next edge, unless a transfer has just ended there
  task automatic align();
    if ($realtime != aligned_at) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
  endtask

  // One transfer from the current edge. aborted is set when presetn falls
  // before the transfer completes, so that a reset test can tell a caught
  // access from a finished one.
  task automatic transfer(input  bit          write,
                          input  logic [11:0] address,
                          input  logic [31:0] wdata,
                          output logic [31:0] rdata,
                          output bit          error,
                          output bit          aborted);
    int waited;

    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    align();

    // Setup phase
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    @(posedge pclk);
    #(DRIVE_DELAY);

    // Access phase
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waited = waited + 1;
      if (waited > wait_limit) begin
        $display("%m: no pready after %0d cycles at address %h", waited, address);
        timeouts = timeouts + 1;
        aborted  = 1'b1;
        break;
      end
    end

    #(DRIVE_DELAY);
    psel       = 1'b0;
    penable    = 1'b0;
    aligned_at = $realtime;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    bit          aborted;
    transfer(1'b1, address, wdata, unused, error, aborted);
    if (aborted) error = 1'b1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit aborted;
    transfer(1'b0, address, '0, rdata, error, aborted);
    if (aborted) error = 1'b1;
  endtask

endmodule
