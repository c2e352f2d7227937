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

  int wait_limit;

  initial begin
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    wait_limit = 2000;
  end

  // One transfer. aborted is set when presetn falls before the transfer
  // completes, so that a reset test can tell a caught access from a done one.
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

    // Setup phase
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= wdata;
    @(posedge pclk);

    // Access phase
    penable <= 1'b1;
    waited = 0;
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
        $error("%m: no pready after %0d cycles at address %h", waited, address);
        aborted = 1'b1;
        break;
      end
    end

    psel    <= 1'b0;
    penable <= 1'b0;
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
