// ============================================================================
// rdc_ingest.sv  Ingest partition of Njombe-RDC
// ============================================================================

module rdc_ingest
  import rdc_pkg::*;
(
  input  logic         clk_ing,
  input  logic         rst_ing_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  // ingest port (clk_ing)
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic         ing_last,
  // kept stream (clk_core)
  output logic         kept_valid,
  input  logic         kept_ready,
  output logic [1:0]   kept_kind,
  output logic [127:0] kept_data,
  output logic [6:0]   kept_bin,
  // configuration bus (clk_core)
  input  logic [1:0]   cfg_part_id,
  input  logic         cfg_toggle,
  input  logic [15:0]  cfg_scale,
  input  logic [21:0]  cfg_floor,
  input  logic         cfg_next_valid,
  input  logic [15:0]  cfg_next_scale,
  input  logic [21:0]  cfg_next_floor,
  input  logic [21:0]  cfg_next_window,
  output logic         stat_live,
  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  logic test_en;

  assign test_en  = scan_en | test_mode;

  // scan_out stays low until the layout stitches the chains
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic ing_loc_n, core_loc_n, core_at_ing_n, ing_at_core_n;
  logic ing_rst_q;
  logic trk_clr;
  logic wait_ing_q;
  logic rd_rst_q;

  // Each raw reset must stay low across at least one edge of its clock, and
  // the clocks must run during reset. A synchronized reset lasts at least
  // three cycles, which the other domain catches while neither clock period
  // exceeds three periods of the other.
  rdc_reset_sync #(.STAGES(3)) u_rs_ing  (.clk(clk_ing),  .rst_in_n(rst_ing_n),  .rst_out_n(ing_loc_n));
  rdc_reset_sync #(.STAGES(3)) u_rs_core (.clk(clk_core), .rst_in_n(rst_core_n), .rst_out_n(core_loc_n));
  rdc_reset_sync #(.STAGES(2)) u_rs_c2i  (.clk(clk_ing),  .rst_in_n(core_loc_n), .rst_out_n(core_at_ing_n));

  // A core reset also resets the whole ingest side. The FIFO write side
  // follows two cycles later, after its read side is in reset, so the core
  // never samples the visible pointer jumping back to zero.
  logic fifo_rst_d_q, fifo_rst_q;

  always_ff @(posedge clk_ing) begin
    ing_rst_q    <= ing_loc_n & core_at_ing_n;
    fifo_rst_d_q <= ing_rst_q;
    fifo_rst_q   <= fifo_rst_d_q;
  end

  assign trk_clr = ~ing_loc_n & ~core_at_ing_n;

  rdc_reset_sync #(.STAGES(2)) u_rs_i2c  (.clk(clk_core), .rst_in_n(ing_rst_q),  .rst_out_n(ing_at_core_n));

  // After a core reset the read side waits until the ingest domain is seen
  // entering reset, so the read pointer cannot leave zero before the write
  // side has been cleared.
  always_ff @(posedge clk_core) begin
    if (!core_loc_n)
      wait_ing_q <= 1'b1;
    else if (!ing_at_core_n)
      wait_ing_q <= 1'b0;
    rd_rst_q <= core_loc_n & ing_at_core_n & ~wait_ing_q;
  end

  // --------------------------------------------------------------------------
  // Ingest side
  // --------------------------------------------------------------------------

  logic [127:0] a_data;
  logic         ev_hdr, ev_hdr_only, ev_smp, ev_done, ev_early, ev_cfg;
  logic [3:0]   ev_k;
  logic         ev_k0;
  logic [6:0]   ev_bin;
  logic         cfg_loaded;
  logic [15:0]  act_scale, nxt_scale;
  logic [21:0]  act_floor, nxt_floor, nxt_window;
  logic         nxt_valid;
  logic         cur_tag;
  logic         s_v, s_tag;
  logic [6:0]   s_bin;
  logic [21:0]  s_sum;
  logic         dec_v, dec_keep;
  logic         hdr_train;

  // Framing and header decode
  rdc_ing_frame u_frame (
    .clk         (clk_ing),
    .rst_n       (ing_rst_q),
    .trk_clr     (trk_clr),
    .test_en     (test_en),
    .cfg_loaded  (cfg_loaded),
    .part_id     (cfg_part_id),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_last    (ing_last),
    .a_data      (a_data),
    .ev_hdr      (ev_hdr),
    .ev_hdr_only (ev_hdr_only),
    .ev_smp      (ev_smp),
    .ev_k        (ev_k),
    .ev_k0       (ev_k0),
    .ev_bin      (ev_bin),
    .ev_done     (ev_done),
    .ev_early    (ev_early),
    .ev_cfg      (ev_cfg)
  );

  // Magnitude and bin sums
  rdc_ing_magnitude u_mag (
    .clk     (clk_ing),
    .rst_n   (ing_rst_q),
    .test_en (test_en),
    .in_v    (ev_smp),
    .in_data (a_data),
    .in_k    (ev_k),
    .in_bin  (ev_bin),
    .in_tag  (cur_tag),
    .s_v     (s_v),
    .s_bin   (s_bin),
    .s_tag   (s_tag),
    .s_sum   (s_sum)
  );

  // Threshold and keep decision
  rdc_ing_cfar u_cfar (
    .clk         (clk_ing),
    .rst_n       (ing_rst_q),
    .test_en     (test_en),
    .ev_hdr      (ev_hdr),
    .ev_hdr_only (ev_hdr_only),
    .hdr_gate    (a_data[23:0]),
    .ev_smp      (ev_smp),
    .ev_k        (ev_k),
    .ev_k0       (ev_k0),
    .ev_bin      (ev_bin),
    .ev_done     (ev_done),
    .ev_early    (ev_early),
    .hdr_train   (hdr_train),
    .act_scale   (act_scale),
    .act_floor   (act_floor),
    .nxt_valid   (nxt_valid),
    .nxt_scale   (nxt_scale),
    .nxt_floor   (nxt_floor),
    .nxt_window  (nxt_window),
    .cur_tag     (cur_tag),
    .s_v         (s_v),
    .s_bin       (s_bin),
    .s_tag       (s_tag),
    .s_sum       (s_sum),
    .dec_v       (dec_v),
    .dec_keep    (dec_keep)
  );

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  logic         wr_en;
  logic [1:0]   wr_kind;
  logic [127:0] wr_data;
  logic         rd_avail, rd_keep, rd_take;
  logic [1:0]   rd_kind;
  logic [127:0] rd_data;

  // Writes are masked in the two cycles when the ingest side is in reset and
  // the FIFO is not yet.
  assign wr_en   = (ev_hdr | ev_smp | ev_early | ev_cfg) & ing_rst_q;
  assign wr_kind = ev_hdr   ? ENTRY_HEAD
                 : ev_early ? ENTRY_ENDZ
                 : ev_cfg   ? ENTRY_CONFIG
                 :            ENTRY_WORD;
  // Header G in [23:0], training mark in [24], header-only flag in [127]
  assign wr_data = {(ev_hdr ? ev_hdr_only : a_data[127]), a_data[126:25],
                    (ev_hdr ? hdr_train : a_data[24]), a_data[23:0]};

  rdc_ing_fifo #(.DEPTH(ING_FIFO_DEPTH)) u_fifo (
    .clk_ing   (clk_ing),
    .ing_rst_n (fifo_rst_q),
    .test_en   (test_en),
    .wr_en     (wr_en),
    .wr_kind   (wr_kind),
    .wr_data   (wr_data),
    .wr_word0  (ev_smp && ev_k0 && ing_rst_q),
    .wr_word15 (ev_smp && (ev_k == 4'd15) && ing_rst_q),
    .wr_early  (ev_early && ing_rst_q),
    .dec_v     (dec_v),
    .dec_keep  (dec_keep),
    .clk_core  (clk_core),
    .rd_rst_n  (rd_rst_q),
    .rd_avail  (rd_avail),
    .rd_kind   (rd_kind),
    .rd_keep   (rd_keep),
    .rd_data   (rd_data),
    .rd_take   (rd_take)
  );

  // --------------------------------------------------------------------------
  // Core side and configuration
  // --------------------------------------------------------------------------

  rdc_ing_out u_out (
    .clk_core        (clk_core),
    .core_rst_n      (core_loc_n),
    .rd_rst_n        (rd_rst_q),
    .test_en         (test_en),
    .rd_avail        (rd_avail),
    .rd_kind         (rd_kind),
    .rd_keep         (rd_keep),
    .rd_data         (rd_data),
    .rd_take         (rd_take),
    .kept_valid      (kept_valid),
    .kept_ready      (kept_ready),
    .kept_kind       (kept_kind),
    .kept_data       (kept_data),
    .kept_bin        (kept_bin),
    .ing_ready       (ing_ready),
    .stat_live       (stat_live),
    .clk_ing         (clk_ing),
    .ing_rst_n       (ing_rst_q),
    .cfg_toggle      (cfg_toggle),
    .cfg_scale       (cfg_scale),
    .cfg_floor       (cfg_floor),
    .cfg_next_valid  (cfg_next_valid),
    .cfg_next_scale  (cfg_next_scale),
    .cfg_next_floor  (cfg_next_floor),
    .cfg_next_window (cfg_next_window),
    .act_scale       (act_scale),
    .act_floor       (act_floor),
    .nxt_valid       (nxt_valid),
    .nxt_scale       (nxt_scale),
    .nxt_floor       (nxt_floor),
    .nxt_window      (nxt_window),
    .cfg_loaded      (cfg_loaded)
  );

  // scan_in unused until stitching
  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
