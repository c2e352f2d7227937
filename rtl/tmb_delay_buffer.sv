// ============================================================================
// tmb_delay_buffer.sv : circular operand buffer with registered taps
// ============================================================================

module tmb_delay_buffer #(
  parameter int                WIDTH   = 32,
  parameter int                DEPTH   = 4,
  parameter int                TAPS    = 1,
  parameter logic [8*TAPS-1:0] TAP_AGE = 8'd5
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  input  logic [TAPS-1:0]  tap_load,
  output logic [WIDTH-1:0] tap_data [TAPS]
);

  // --------------------------------------------------------------------------
  // Slot
  // --------------------------------------------------------------------------

  // The slot advances on every edge, valid or not. This matches a shift
  // register only because the token pipeline never stalls.
  logic [DEPTH-1:0] slot;

  if (DEPTH == 1) begin : g_single
    assign slot = 1'b1;
  end else begin : g_ring
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot <= DEPTH'(1);
      end else begin
        slot <= {slot[DEPTH-2:0], slot[DEPTH-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && slot[i]) begin
        entry[i] <= write_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  // Tap t's age is byte t of TAP_AGE. A tap of age A holds the word written
  // A edges before, as the shift register stage A behind the write would.
  // Entry i was written A - 1 edges before when the slot is A - 1 places
  // ahead of it. An entry lives for DEPTH edges, so the oldest tap reads it
  // in the cycle of its overwrite.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam int AGE = int'(TAP_AGE[8*t +: 8]);

    if (AGE < 1 || AGE > DEPTH + 1) begin : g_range
      $error("tmb_delay_buffer: tap age %0d is outside 1 to %0d", AGE, DEPTH + 1);
    end

    logic [WIDTH-1:0] tap_next;

    if (AGE == 1) begin : g_input
      assign tap_next = write_data;
    end else begin : g_entry
      always_comb begin
        tap_next = '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (slot[(i + AGE - 1) % DEPTH]) begin
            tap_next = tap_next | entry[i];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (tap_load[t]) begin
        tap_data[t] <= tap_next;
      end
    end
  end

endmodule
