// ============================================================================
// rdc_ing_out.sv  Core-side stream, configuration crossing, stat_live
// ============================================================================
//
// Core side (clk_core)
// --------------------
// Entries are taken from the FIFO into a fetch register and turned into
// records of the kept stream, one record per core cycle:
//
//   ENTRY_HEAD    HEAD (kept_data[23:0] = G), then END with a zero bitmap if
//                 the header had no payload (bit 127 of the entry)
//   ENTRY_WORD    WORD if its keep flag is set (bin = word count / 16); the
//                 2,048th word of the gate is followed by END with the bitmap
//   ENTRY_ENDZ    END with a zero bitmap (gate ended early)
//   ENTRY_CONFIG  CONFIG with the payload beat
//
// The word count and the bitmap are kept here: every sample beat of a gate
// has an entry (dropped bins as holes), so the 2,048 word entries after a
// header give the bin of each word, and the keep flag of word 0 of a bin is
// its bitmap bit.
//
// Records go through a two-entry output queue whose head drives kept_*; it
// takes a record only while it holds fewer than two, so kept_ready only
// reaches the queue itself.
//
// Ingest reset: while rd_rst_n is low (ingest reset seen here, or a core
// reset until the ingest domain has been through its own) the fetch
// register is emptied; a gate whose HEAD has gone out and whose END has not
// is closed with an END record with a zero bitmap, after the records already
// queued (so possibly in the middle of a cell). A core reset empties
// everything.
//
// stat_live = core side out of reset, ingest side out of reset and
// configured (ing_ready synchronized).
//
// Ingest side (clk_ing): configuration bus
// ----------------------------------------
// cfg_toggle is synchronized (rdc_sync); two ingest cycles after the
// synchronized toggle changes, the cfg_* bus is taken into the ingest domain
// (it is stable for at least 16 core cycles around a change). After every
// reset of the ingest domain the bus is taken once as well. cfg_loaded rises
// three cycles after a take that no toggle change followed, so a take that
// raced with a bus change cannot raise ing_ready.

module rdc_ing_out
  import rdc_pkg::*;
(
  // ---- core domain ----
  input  logic         clk_core,
  input  logic         core_rst_n,   // core reset (synchronized)
  input  logic         rd_rst_n,     // read-side reset (see rdc_ingest)
  input  logic         test_en,
  input  logic         rd_avail,
  input  logic [1:0]   rd_kind,
  input  logic         rd_keep,
  input  logic [127:0] rd_data,
  output logic         rd_take,
  output logic         kept_valid,
  input  logic         kept_ready,
  output logic [1:0]   kept_kind,
  output logic [127:0] kept_data,
  output logic [6:0]   kept_bin,
  input  logic         ing_ready,    // clk_ing flop, synchronized here
  output logic         stat_live,
  // ---- ingest domain ----
  input  logic         clk_ing,
  input  logic         ing_rst_n,
  input  logic         cfg_toggle,
  input  logic [15:0]  cfg_scale,
  input  logic [21:0]  cfg_floor,
  input  logic         cfg_next_valid,
  input  logic [15:0]  cfg_next_scale,
  input  logic [21:0]  cfg_next_floor,
  input  logic [21:0]  cfg_next_window,
  output logic [15:0]  act_scale,
  output logic [21:0]  act_floor,
  output logic         nxt_valid,
  output logic [15:0]  nxt_scale,
  output logic [21:0]  nxt_floor,
  output logic [21:0]  nxt_window,
  output logic         cfg_loaded
);

  localparam logic [10:0] LAST_WORD = 11'(BEATS_PER_GATE - 1);

  // ==========================================================================
  // Core side
  // ==========================================================================

  // fetch register
  logic         f_v_q;
  logic         f_sec_q;       // first record of the entry already sent
  logic [1:0]   f_kind_q;
  logic         f_keep_q;
  logic [127:0] f_data_q;
  // gate state
  logic         g_open_q;
  logic [10:0]  w_cnt_q;
  logic [BINS-1:0] bmap_q;
  logic         need_endz_q;
  // output queue
  logic [1:0]   q_cnt_q;
  logic         q_v_q;         // q_cnt_q != 0, as a flop
  logic [1:0]   q0_kind_q, q1_kind_q;
  logic [127:0] q0_data_q, q1_data_q;
  logic [6:0]   q0_bin_q, q1_bin_q;

  logic         push_ok;
  logic         rec_v, rec_more;
  logic [1:0]   rec_kind;
  logic [127:0] rec_data;
  logic [6:0]   rec_bin;
  logic         adv, consume, push, pop;
  logic         w_last;

  assign push_ok = (q_cnt_q != 2'd2);
  logic w_last_q;              // w_cnt_q == LAST_WORD
  logic       bm_set_q;        // set bit bm_idx_q of the bitmap (one cycle late)
  logic [6:0] bm_idx_q;
  logic       bm_clr;
  logic       gclk_bm;

  assign w_last  = w_last_q;

  // record of the current entry (rec_more: the entry has a second record)
  always_comb begin
    rec_v    = 1'b0;
    rec_more = 1'b0;
    rec_kind = KIND_END;
    rec_data = '0;
    rec_bin  = '0;
    if (need_endz_q) begin
      rec_v = 1'b1;
    end else if (f_v_q && rd_rst_n) begin
      unique case (f_kind_q)
        ENTRY_WORD: begin
          if (g_open_q) begin
            if (!f_sec_q && f_keep_q) begin
              rec_v    = 1'b1;
              rec_more = w_last;
              rec_kind = KIND_WORD;
              rec_data = f_data_q;
              rec_bin  = w_cnt_q[10:4];
            end else if (w_last) begin
              rec_v    = 1'b1;
              rec_data = bmap_q;
            end
          end
        end
        ENTRY_HEAD: begin
          rec_v = 1'b1;
          if (!f_sec_q) begin
            rec_more = f_data_q[127];
            rec_kind = KIND_HEAD;
            rec_data = {104'd0, f_data_q[23:0]};
          end
        end
        ENTRY_ENDZ: begin
          rec_v = g_open_q;
        end
        default: begin   // ENTRY_CONFIG
          rec_v    = 1'b1;
          rec_kind = KIND_CONFIG;
          rec_data = f_data_q;
        end
      endcase
    end
  end

  assign adv     = f_v_q && rd_rst_n && !need_endz_q && (!rec_v || push_ok);
  assign consume = adv && !rec_more;
  assign push    = rec_v && push_ok;
  assign rd_take = rd_rst_n && rd_avail && (!f_v_q || consume);
  assign pop     = q_v_q && kept_ready;

  logic gclk_f;

  rdc_clock_gate u_cg_f (.clk(clk_core), .enable(rd_take), .test_enable(test_en), .gated_clk(gclk_f));

  always_ff @(posedge gclk_f) begin
    f_kind_q <= rd_kind;
    f_keep_q <= rd_keep;
    f_data_q <= rd_data;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      f_v_q       <= 1'b0;
      f_sec_q     <= 1'b0;
      g_open_q    <= 1'b0;
      w_cnt_q     <= '0;
      w_last_q    <= 1'b0;
      bm_set_q    <= 1'b0;
      need_endz_q <= 1'b0;
    end else if (!rd_rst_n) begin
      f_v_q    <= 1'b0;
      f_sec_q  <= 1'b0;
      bm_set_q <= 1'b0;
      if (g_open_q)
        need_endz_q <= 1'b1;
      else if (push)
        need_endz_q <= 1'b0;
      g_open_q <= 1'b0;
    end else begin
      if (need_endz_q && push)
        need_endz_q <= 1'b0;
      f_v_q    <= rd_take || (f_v_q && !consume);
      bm_set_q <= adv && (f_kind_q == ENTRY_WORD) && g_open_q && !f_sec_q && f_keep_q
                  && (w_cnt_q[3:0] == 4'd0);
      bm_idx_q <= w_cnt_q[10:4];
      if (adv) begin
        f_sec_q <= rec_more;
        unique case (f_kind_q)
          ENTRY_WORD: begin
            if (g_open_q && !rec_more) begin
              w_cnt_q  <= w_cnt_q + 11'd1;
              w_last_q <= (w_cnt_q == LAST_WORD - 11'd1);
              if (w_last)
                g_open_q <= 1'b0;
            end
          end
          ENTRY_HEAD: begin
            // a header-only packet stays open until its END has been queued
            if (!f_sec_q) begin
              g_open_q <= 1'b1;
              w_cnt_q  <= '0;
              w_last_q <= 1'b0;
            end else begin
              g_open_q <= 1'b0;
            end
          end
          ENTRY_ENDZ: g_open_q <= 1'b0;
          default: ;
        endcase
      end
    end
  end

  // Bitmap: a bin's bit is set one cycle after its word 0 (the END of a
  // gate follows its bin 127 by 15 entries at least), and cleared by HEAD.
  assign bm_clr = adv && (f_kind_q == ENTRY_HEAD) && !f_sec_q;

  rdc_clock_gate u_cg_bm (
    .clk         (clk_core),
    .enable      (!core_rst_n || bm_set_q || bm_clr),
    .test_enable (test_en),
    .gated_clk   (gclk_bm)
  );

  always_ff @(posedge gclk_bm) begin
    if (!core_rst_n || bm_clr)
      bmap_q <= '0;
    else
      bmap_q[bm_idx_q] <= 1'b1;
  end

  // output queue
  logic gclk_q0, gclk_q1;
  logic q0_en, q1_en;

  assign q0_en = pop || (push && (q_cnt_q == 2'd0));
  assign q1_en = push && (q_cnt_q == 2'd1) && !pop;

  rdc_clock_gate u_cg_q0 (.clk(clk_core), .enable(q0_en), .test_enable(test_en), .gated_clk(gclk_q0));
  rdc_clock_gate u_cg_q1 (.clk(clk_core), .enable(q1_en), .test_enable(test_en), .gated_clk(gclk_q1));

  always_ff @(posedge gclk_q0) begin
    if (q_cnt_q == 2'd2) begin
      q0_kind_q <= q1_kind_q;
      q0_data_q <= q1_data_q;
      q0_bin_q  <= q1_bin_q;
    end else begin
      q0_kind_q <= rec_kind;
      q0_data_q <= rec_data;
      q0_bin_q  <= rec_bin;
    end
  end

  always_ff @(posedge gclk_q1) begin
    q1_kind_q <= rec_kind;
    q1_data_q <= rec_data;
    q1_bin_q  <= rec_bin;
  end

  // kept_valid has its own flop, so every kept_* output comes from a flop
  logic [1:0] q_cnt_d;

  assign q_cnt_d = q_cnt_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      q_cnt_q <= '0;
      q_v_q   <= 1'b0;
    end else begin
      q_cnt_q <= q_cnt_d;
      q_v_q   <= (q_cnt_d != 2'd0);
    end
  end

  assign kept_valid = q_v_q;
  assign kept_kind  = q0_kind_q;
  assign kept_data  = q0_data_q;
  assign kept_bin   = q0_bin_q;

  // stat_live
  logic rdy_s;

  rdc_sync #(.WIDTH(1), .STAGES(2)) u_sync_rdy (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ing_ready),
    .q     (rdy_s)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      stat_live <= 1'b0;
    else
      stat_live <= rd_rst_n && rdy_s;
  end

  // ==========================================================================
  // Ingest side: configuration bus
  // ==========================================================================

  logic       tog_s, tog_q, tog_edge;
  logic [1:0] cap_cnt_q;
  logic [1:0] settle_q;
  logic       cap;
  logic       gclk_c;

  rdc_sync #(.WIDTH(1), .STAGES(2)) u_sync_tog (
    .clk   (clk_ing),
    .rst_n (ing_rst_n),
    .d     (cfg_toggle),
    .q     (tog_s)
  );

  assign tog_edge = tog_s ^ tog_q;
  assign cap      = (cap_cnt_q == 2'd1) && !tog_edge;

  always_ff @(posedge clk_ing) begin
    if (!ing_rst_n) begin
      tog_q      <= 1'b0;
      cap_cnt_q  <= 2'd2;          // take the bus once after every reset
      settle_q   <= 2'd0;
      cfg_loaded <= 1'b0;
    end else begin
      tog_q <= tog_s;
      if (tog_edge)
        cap_cnt_q <= 2'd2;
      else if (cap_cnt_q != 2'd0)
        cap_cnt_q <= cap_cnt_q - 2'd1;
      if (cap)
        settle_q <= 2'd3;
      else if (tog_edge)
        settle_q <= 2'd0;
      else if (settle_q != 2'd0)
        settle_q <= settle_q - 2'd1;
      if ((settle_q == 2'd1) && !tog_edge)
        cfg_loaded <= 1'b1;
    end
  end

  rdc_clock_gate u_cg_c (.clk(clk_ing), .enable(cap || !ing_rst_n), .test_enable(test_en), .gated_clk(gclk_c));

  always_ff @(posedge gclk_c) begin
    if (!ing_rst_n) begin
      act_scale  <= SCALE_RESET;
      act_floor  <= FLOOR_RESET;
      nxt_valid  <= 1'b0;
      nxt_scale  <= SCALE_RESET;
      nxt_floor  <= FLOOR_RESET;
      nxt_window <= '0;
    end else begin
      act_scale  <= cfg_scale;
      act_floor  <= cfg_floor;
      nxt_valid  <= cfg_next_valid;
      nxt_scale  <= cfg_next_scale;
      nxt_floor  <= cfg_next_floor;
      nxt_window <= cfg_next_window;
    end
  end

endmodule
