# ============================================================================
# r17_window_width.patch  Window compare in the top's width
# ============================================================================

--- a/rtl/ingest/rdc_ing_cfar.sv
+++ b/rtl/ingest/rdc_ing_cfar.sv
@@ -38,6 +38,7 @@
 );
 
   localparam int WSHIFT = $clog2(WINDOW_GATES);
+  localparam int WNUM   = GATE_BITS - WSHIFT;   // window number width at the top
   localparam int RW     = 27;     // 24 sums of up to 3,145,600
 
   // --------------------------------------------------------------------------
@@ -71,18 +72,18 @@
   assign cur_tag = cur_bank_q;
 
   // Pending or active configuration
-  logic [WINDOW_BITS-1:0] hdr_window;
-  logic [WINDOW_BITS-1:0] window_ahead;
+  logic [WNUM-1:0] hdr_window;
+  logic [WNUM-1:0] window_ahead;
   logic        use_nxt;
   logic [15:0] g_scale_q;
   logic [21:0] g_floor_q;
   logic        gclk_g;
 
-  assign hdr_window = WINDOW_BITS'(hdr_gate >> WSHIFT);
+  assign hdr_window = WNUM'(hdr_gate >> WSHIFT);
   // Window numbers wrap, so the header is at or past the effective window
   // when their difference lies in the lower half of the range, as at the top.
-  assign window_ahead = hdr_window - nxt_window;
-  assign use_nxt      = nxt_valid && !window_ahead[WINDOW_BITS-1];
+  assign window_ahead = hdr_window - WNUM'(nxt_window);
+  assign use_nxt      = nxt_valid && !window_ahead[WNUM-1];
 
   rdc_clock_gate u_cg_g (.clk(clk), .enable(ev_hdr), .test_enable(test_en), .gated_clk(gclk_g));
 
