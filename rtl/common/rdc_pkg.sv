// ============================================================================
// rdc_pkg.sv  Shared constants of the corner-turn store
// ============================================================================

package rdc_pkg;

  // Packet types
  localparam logic [3:0] TYPE_GATE   = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;

  // Gate shape
  localparam int BINS          = 128;
  localparam int BEATS_PER_BIN = 16;
  localparam int BEATS_PER_GATE = BINS * BEATS_PER_BIN;
  localparam int GATE_BITS     = 24;
  localparam int WINDOW_BITS   = 22;
  localparam int SUM_BITS      = 22;

  // Core-side stream record kinds
  localparam logic [1:0] KIND_HEAD   = 2'd0;
  localparam logic [1:0] KIND_WORD   = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  // Configuration reset values
  localparam logic [15:0] SCALE_RESET = 16'h02AB;
  localparam logic [21:0] FLOOR_RESET = 22'd4096;

  // Scan chains
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;

endpackage
