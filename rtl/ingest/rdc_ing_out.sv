// ============================================================================
// rdc_ing_out.sv  Core-side stream, configuration crossing, stat_live
// ============================================================================

module rdc_ing_out
  import rdc_pkg::*;
(
  // core domain
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         rd_rst_n,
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
  // ingest domain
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
  logic         f_sec_q;       // first record already sent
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
  logic         q_v_q;         // q_cnt_q != 0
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
  logic       bm_set_q;        // bitmap set, one cycle late
  logic [6:0] bm_idx_q;
  logic       bm_clr;
  logic       gclk_bm;

  assign w_last  = w_last_q;

  // Record of the fetched entry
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
            rec_data = {103'd0, f_data_q[24:0]};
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

  // Fetch and queue handshakes
  assign adv     = f_v_q && rd_rst_n && !need_endz_q && (!rec_v || push_ok);
  assign consume = adv && !rec_more;
  assign push    = rec_v && push_ok;
  assign rd_take = rd_rst_n && rd_avail && (!f_v_q || consume);
  assign pop     = q_v_q && kept_ready;

  // Fetch register
  logic gclk_f;

  rdc_clock_gate u_cg_f (.clk(clk_core), .enable(rd_take), .test_enable(test_en), .gated_clk(gclk_f));

  always_ff @(posedge gclk_f) begin
    f_kind_q <= rd_kind;
    f_keep_q <= rd_keep;
    f_data_q <= rd_data;
  end

  // Gate state and word count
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
      // A gate left open by an ingest reset is closed with a zero-bitmap END
      // after the records already queued, which can fall in mid-cell.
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

  // Dropped bins still hold their 16 entries, so the word count gives the
  // bin and the keep flag of word 0 gives the bitmap bit. Setting the bit a
  // cycle late is safe because END follows bin 127 by at least 15 entries.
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

  // The queue takes a record only while it holds fewer than two, to confine
  // kept_ready to the queue.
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

  // Registered kept_valid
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

  // Partition status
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
  // Configuration bus (clk_ing)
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

  // The bus is taken two cycles after the synchronized toggle changes, since
  // it is stable for at least 16 core cycles around a change. cfg_loaded then
  // waits three cycles without a change, and a take that raced a bus change
  // cannot raise ing_ready.
  always_ff @(posedge clk_ing) begin
    if (!ing_rst_n) begin
      tog_q      <= 1'b0;
      cap_cnt_q  <= 2'd2;          // take the bus after reset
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

  // Configuration registers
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
