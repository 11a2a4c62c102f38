# ============================================================================
# r16_early_end.patch  Early end drops only its own gate's bins
# ============================================================================

--- a/rtl/ingest/rdc_ing_fifo.sv
+++ b/rtl/ingest/rdc_ing_fifo.sv
@@ -45,6 +45,7 @@
   logic [AW:0]    wptr_q;
   logic [AW:0]    cur_ptr_q, pend_ptr_q;
   logic           cur_v_q, pend_v_q;
+  logic           pend_own_q;
   logic [AW:0]    com;
   logic [AW:0]    vis_q, vis_d;
   logic [AW:0]    vis_g_q;
@@ -60,6 +61,7 @@
       pend_ptr_q <= '0;
       cur_v_q    <= 1'b0;
       pend_v_q   <= 1'b0;
+      pend_own_q <= 1'b0;
     end else begin
       if (wr_en)
         wptr_q <= wptr_q + 1'b1;
@@ -69,16 +71,22 @@
         cur_ptr_q <= wptr_q;
         cur_v_q   <= 1'b1;
       end
+      if (wr_en && (wr_kind == ENTRY_HEAD))
+        pend_own_q <= 1'b0;
       if (wr_word15) begin
         pend_ptr_q <= cur_ptr_q;
         pend_v_q   <= 1'b1;
+        pend_own_q <= 1'b1;
         cur_v_q    <= 1'b0;
       end
-      // An early end drops both bins, and a decision still in flight then
-      // finds pend_v_q clear and is ignored.
+      // An early end drops the bins of its own gate, and a decision still in
+      // flight for them then finds pend_v_q clear and is ignored. The pending
+      // bin may still be the last bin of the gate before, whose decision
+      // comes some five cycles after its last word, so that one stays.
       if (wr_early) begin
-        cur_v_q  <= 1'b0;
-        pend_v_q <= 1'b0;
+        cur_v_q <= 1'b0;
+        if (pend_own_q)
+          pend_v_q <= 1'b0;
       end
     end
   end
