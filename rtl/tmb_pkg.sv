// ============================================================================
// tmb_pkg.sv : engine-wide sizes and latencies
// ============================================================================

package tmb_pkg;

  // Structure
  localparam int TILES    = 8;
  localparam int LANES    = 1;
  localparam int CHANNELS = 4;

  // Scan chains per level
  localparam int TILE_CHAINS = 16;
  localparam int TOP_CHAINS  = 43;
  localparam int SCAN_PORTS  = TOP_CHAINS + TILES * TILE_CHAINS;

  // Operator latencies
  localparam int FP_MUL_LATENCY   = 2;
  localparam int FP_ADD_LATENCY   = 2;
  localparam int FP_EXP_LATENCY   = 4;
  localparam int FP_RECIP_LATENCY = 3;

  // Tile latencies, in tile clock edges
  localparam int TILE_GRAD_LATENCY  = FP_EXP_LATENCY + FP_RECIP_LATENCY + 14;
  localparam int TILE_PAR_LATENCY   = TILE_GRAD_LATENCY + 4;
  localparam int GR_PASS_GAP_TOKENS = 1;

endpackage
