// ============================================================================
// rdc_pkg.sv  Shared constants of the corner-turn store
// ============================================================================

`ifndef RDC_BITMAP_GATES
`define RDC_BITMAP_GATES 8
`endif

package rdc_pkg;

  // Bitmap store depth, 8 or 16
  localparam int BITMAP_GATES = `RDC_BITMAP_GATES;
  localparam int WINDOW_GATES = BITMAP_GATES / 2;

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

  // Spread of the engines' gate starts that a full read survives
  localparam int SPREAD_MAX_NS = 1900;

  // Core-side stream record kinds
  localparam logic [1:0] KIND_HEAD   = 2'd0;
  localparam logic [1:0] KIND_WORD   = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  // Configuration reset values
  localparam logic [15:0] SCALE_RESET = 16'h02AB;
  localparam logic [21:0] FLOOR_RESET = 22'd4096;

  // Ingest partition internals: kind of an entry of the ingest FIFO and its
  // depth (rdc_ingest only; the top level does not see them)
  localparam logic [1:0] ENTRY_WORD   = 2'd0;  // sample beat, kept or a hole
  localparam logic [1:0] ENTRY_HEAD   = 2'd1;  // gate header ([127] = no payload)
  localparam logic [1:0] ENTRY_ENDZ   = 2'd2;  // gate ended early: END, zero map
  localparam logic [1:0] ENTRY_CONFIG = 2'd3;  // first configuration payload beat
  localparam int         ING_FIFO_DEPTH = 32;

  // Scan chains
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;

endpackage
