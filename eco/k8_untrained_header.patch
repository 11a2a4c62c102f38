# ============================================================================
# k8_untrained_header.patch  Headers without training data displace no window
# ============================================================================

--- a/rtl/ingest/rdc_ing_cfar.sv
+++ b/rtl/ingest/rdc_ing_cfar.sv
@@ -18,6 +18,7 @@
   input  logic [6:0]  ev_bin,
   input  logic        ev_done,
   input  logic        ev_early,
+  output logic        hdr_train,
   // configuration (ingest domain)
   input  logic [15:0] act_scale,
   input  logic [21:0] act_floor,
@@ -71,6 +72,9 @@
 
   assign cur_tag = cur_bank_q;
 
+  // Training data of the gate whose header is in stage A
+  assign hdr_train = train_q & ~ev_hdr_only;
+
   // Pending or active configuration
   logic [WNUM-1:0] hdr_window;
   logic [WNUM-1:0] window_ahead;
--- a/rtl/ingest/rdc_ing_out.sv
+++ b/rtl/ingest/rdc_ing_out.sv
@@ -112,7 +112,7 @@
           if (!f_sec_q) begin
             rec_more = f_data_q[127];
             rec_kind = KIND_HEAD;
-            rec_data = {104'd0, f_data_q[23:0]};
+            rec_data = {103'd0, f_data_q[24:0]};
           end
         end
         ENTRY_ENDZ: begin
--- a/rtl/ingest/rdc_ingest.sv
+++ b/rtl/ingest/rdc_ingest.sv
@@ -106,6 +106,7 @@
   logic [6:0]   s_bin;
   logic [21:0]  s_sum;
   logic         dec_v, dec_keep;
+  logic         hdr_train;
 
   // Framing and header decode
   rdc_ing_frame u_frame (
@@ -161,6 +162,7 @@
     .ev_bin      (ev_bin),
     .ev_done     (ev_done),
     .ev_early    (ev_early),
+    .hdr_train   (hdr_train),
     .act_scale   (act_scale),
     .act_floor   (act_floor),
     .nxt_valid   (nxt_valid),
@@ -194,8 +196,9 @@
                  : ev_early ? ENTRY_ENDZ
                  : ev_cfg   ? ENTRY_CONFIG
                  :            ENTRY_WORD;
-  // Header G in [23:0], header-only flag in [127]
-  assign wr_data = {(ev_hdr ? ev_hdr_only : a_data[127]), a_data[126:0]};
+  // Header G in [23:0], training mark in [24], header-only flag in [127]
+  assign wr_data = {(ev_hdr ? ev_hdr_only : a_data[127]), a_data[126:25],
+                    (ev_hdr ? hdr_train : a_data[24]), a_data[23:0]};
 
   rdc_ing_fifo #(.DEPTH(ING_FIFO_DEPTH)) u_fifo (
     .clk_ing   (clk_ing),
--- a/rtl/top/njombe_rdc.sv
+++ b/rtl/top/njombe_rdc.sv
@@ -241,6 +241,7 @@
 
   logic [3:0]        head_valid;
   logic [3:0][23:0]  head_gate;
+  logic [3:0]        head_train;
   logic [3:0]        end_valid;
   logic [3:0][127:0] end_bitmap;
   logic              config_valid;
@@ -286,6 +287,7 @@
     .kept_bin      (kept_bin),
     .head_valid    (head_valid),
     .head_gate     (head_gate),
+    .head_train    (head_train),
     .end_valid     (end_valid),
     .end_bitmap    (end_bitmap),
     .config_valid  (config_valid),
@@ -317,6 +319,7 @@
     .scan_en      (scan_en),
     .head_valid   (head_valid),
     .head_gate    (head_gate),
+    .head_train   (head_train),
     .end_valid    (end_valid),
     .end_bitmap   (end_bitmap),
     .live         (live),
--- a/rtl/top/rdc_gather.sv
+++ b/rtl/top/rdc_gather.sv
@@ -320,9 +320,11 @@
   logic [1:0] readable_last;
   logic [1:0] record_pending;
   logic       record_final;
+  logic       record_lost;
   logic       entry_clk;
   logic       entry_valid;
   logic       entry_last;
+  logic       entry_lost;
   logic [2:0] entry_gate;
   logic [3:0] entry_window;
 
@@ -344,6 +346,17 @@
         record_busy <= 1'b0;
     end
 
+  // A header with training data can reclaim the set while its records go
+  // out. The bitmap store is cleared on the edge after set_clear, so every
+  // record read from the next cycle on is sent as lost.
+  always_ff @(posedge clk_core)
+    if (!core_rst_n)
+      record_lost <= 1'b0;
+    else if (|record_start)
+      record_lost <= set_clear[record_choice];
+    else if (record_busy && set_clear[record_set])
+      record_lost <= 1'b1;
+
   always_ff @(posedge clk_core)
     if (|record_start) begin
       record_set    <= record_choice;
@@ -364,11 +377,13 @@
     if (!core_rst_n) begin
       entry_valid  <= 1'b0;
       entry_last   <= 1'b0;
+      entry_lost   <= 1'b0;
       entry_gate   <= 3'd0;
       entry_window <= 4'd0;
     end else begin
       entry_valid  <= record_step;
       entry_last   <= record_step & record_final;
+      entry_lost   <= record_lost;
       entry_gate   <= record_gate;
       entry_window <= record_window;
     end
@@ -395,9 +410,11 @@
     .gated_clk   (window_clk)
   );
 
+  // A lost record carries a zero bitmap and a drop count of 255, above the
+  // 128 cells that a gate can drop
   always_ff @(posedge window_clk) begin
-    gth_win_bitmap  <= record_bitmap;
-    gth_win_dropped <= record_dropped;
+    gth_win_bitmap  <= record_bitmap & ~{128{entry_lost}};
+    gth_win_dropped <= record_dropped | {8{entry_lost}};
   end
 
 endmodule
--- a/rtl/top/rdc_window.sv
+++ b/rtl/top/rdc_window.sv
@@ -10,6 +10,7 @@
   input  logic              scan_en,
   input  logic [3:0]        head_valid,
   input  logic [3:0][23:0]  head_gate,
+  input  logic [3:0]        head_train,
   input  logic [3:0]        end_valid,
   input  logic [3:0][127:0] end_bitmap,
   input  logic [3:0]        live,
@@ -46,6 +47,7 @@
   logic [1:0][WINDOW_GATES-1:0]  delivered;
   logic [3:0]                    last_valid;
   logic [3:0][WIDTH-1:0]         last;
+  logic [3:0]                    last_second;
 
   assign set_window[0] = number[0][3:0];
   assign set_window[1] = number[1][3:0];
@@ -60,9 +62,11 @@
   logic [WIDTH-1:0]        event_number;
   logic [SHIFT-1:0]        event_index;
   logic                    event_set;
+  logic                    event_train;
   logic [1:0]              event_older;
   logic [1:0]              event_same;
   logic [3:0]              event_behind;
+  logic [3:0]              event_passed;
 
   always_comb begin
     event_part = 2'd0;
@@ -76,6 +80,7 @@
   assign event_number = head_gate[event_part][rdc_pkg::GATE_BITS-1:SHIFT];
   assign event_index  = head_gate[event_part][SHIFT-1:0];
   assign event_set    = event_number[0];
+  assign event_train  = head_train[event_part];
 
   // The set's window is older than the header's, or the same one
   always_comb begin
@@ -83,8 +88,10 @@
       event_older[s] = later(event_number, number[s]);
       event_same[s]  = (event_number == number[s]);
     end
-    for (int p = 0; p < 4; p++)
+    for (int p = 0; p < 4; p++) begin
       event_behind[p] = last_valid[p] & later(last[p], event_number);
+      event_passed[p] = last_valid[p] & (last[p] == event_number);
+    end
   end
 
   // ==========================================================================
@@ -97,6 +104,7 @@
   logic [1:0][WINDOW_GATES-1:0]  delivered_next;
   logic [3:0]                    last_valid_next;
   logic [3:0][WIDTH-1:0]         last_next;
+  logic [3:0]                    last_second_next;
   logic [3:0]                    open_next;
   logic [3:0]                    open_set_next;
   logic [3:0][2:0]               open_index_next;
@@ -115,6 +123,7 @@
     delivered_next  = delivered;
     last_valid_next = last_valid & live;
     last_next       = last;
+    last_second_next = last_second;
     open_next       = gate_open;
     open_set_next   = gate_set;
     open_index_next = gate_index;
@@ -161,8 +170,10 @@
                 && (event_older[s] || (event_same[s] && g < int'(event_index))))
               delivered_next[s][g] = 1'b1;
 
-        // Reclaim of an empty set or one two windows back
-        reclaim = ~used[event_set] | event_older[event_set];
+        // Reclaim of an empty set or one two windows back. A gate without
+        // training data keeps nothing, so its header takes only an empty set
+        // and is discarded where an older window still fills or is read.
+        reclaim = ~used[event_set] | (event_older[event_set] & event_train);
         if (reclaim) begin
           clear_next[event_set]     = 1'b1;
           used_next[event_set]      = 1'b1;
@@ -172,8 +183,11 @@
           for (int p = 0; p < 4; p++)
             if (gate_open[p] && gate_set[p] == event_set)
               open_next[p] = 1'b0;
+          // A partition whose header of this window was discarded for want
+          // of a set has its gates up to that one delivered empty
           for (int g = 0; g < WINDOW_GATES; g++)
             if ((g % 4 != int'(event_part) && event_behind[g%4])
+                || (g % 4 != int'(event_part) && event_passed[g%4] && (g < 4 || last_second[g%4]))
                 || (g % 4 == int'(event_part) && g < int'(event_index)))
               delivered_next[event_set][g] = 1'b1;
         end
@@ -187,8 +201,9 @@
           open_index_next[event_part] = 3'(event_index);
         end
 
-        last_valid_next[event_part] = 1'b1;
-        last_next[event_part]       = event_number;
+        last_valid_next[event_part]  = 1'b1;
+        last_next[event_part]        = event_number;
+        last_second_next[event_part] = (WINDOW_GATES > 4) && (int'(event_index) >= 4);
       end
     end
   end
@@ -205,6 +220,7 @@
       delivered    <= '0;
       last_valid   <= '0;
       last         <= '0;
+      last_second  <= '0;
       gate_open    <= '0;
       gate_set     <= '0;
       gate_index   <= '0;
@@ -217,6 +233,7 @@
       delivered    <= delivered_next;
       last_valid   <= last_valid_next;
       last         <= last_next;
+      last_second  <= last_second_next;
       gate_open    <= open_next;
       gate_set     <= open_set_next;
       gate_index   <= open_index_next;
--- a/rtl/top/rdc_wr_xbar.sv
+++ b/rtl/top/rdc_wr_xbar.sv
@@ -15,6 +15,7 @@
   input  logic [3:0][6:0]   kept_bin,
   output logic [3:0]        head_valid,
   output logic [3:0][23:0]  head_gate,
+  output logic [3:0]        head_train,
   output logic [3:0]        end_valid,
   output logic [3:0][127:0] end_bitmap,
   output logic              config_valid,
@@ -157,6 +158,7 @@
       is_config[p]       = entry_valid[p][0] & (entry_kind[p][0] == rdc_pkg::KIND_CONFIG);
       control_request[p] = (is_head[p] | is_end[p]) & ~issued[p];
       head_gate[p]       = entry_data[p][0][23:0];
+      head_train[p]      = entry_data[p][0][24];
       end_bitmap[p]      = entry_data[p][0];
     end
 
