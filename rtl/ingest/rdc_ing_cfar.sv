// ============================================================================
// rdc_ing_cfar.sv  Cell-averaging threshold and keep decision (clk_ing)
// ============================================================================

module rdc_ing_cfar
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  // frame events (stage A)
  input  logic        ev_hdr,
  input  logic        ev_hdr_only,
  input  logic [GATE_BITS-1:0] hdr_gate,
  input  logic        ev_smp,
  input  logic [3:0]  ev_k,
  input  logic        ev_k0,
  input  logic [6:0]  ev_bin,
  input  logic        ev_done,
  input  logic        ev_early,
  output logic        hdr_train,
  // configuration (ingest domain)
  input  logic [15:0] act_scale,
  input  logic [21:0] act_floor,
  input  logic        nxt_valid,
  input  logic [15:0] nxt_scale,
  input  logic [21:0] nxt_floor,
  input  logic [21:0] nxt_window,
  // bank tag to the magnitude pipeline
  output logic        cur_tag,
  // bin sums
  input  logic        s_v,
  input  logic [6:0]  s_bin,
  input  logic        s_tag,
  input  logic [SUM_BITS-1:0] s_sum,
  // decision per bin sum
  output logic        dec_v,
  output logic        dec_keep
);

  localparam int WSHIFT = $clog2(WINDOW_GATES);
  localparam int WNUM   = GATE_BITS - WSHIFT;   // window number width at the top
  localparam int RW     = 27;     // 24 sums of up to 3,145,600

  // --------------------------------------------------------------------------
  // Training state and gate configuration
  // --------------------------------------------------------------------------

  logic cur_bank_q;
  logic train_q;
  logic gate_train_q;

  // The banks swap on the last sample beat, while the last sums of the gate
  // are still in the magnitude pipeline. Each sum carries its bank tag, so it
  // still lands in the bank of its gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_bank_q   <= 1'b0;
      train_q      <= 1'b0;
      gate_train_q <= 1'b0;
    end else begin
      if (ev_done) begin
        cur_bank_q <= ~cur_bank_q;
        train_q    <= 1'b1;
      end else if (ev_early || (ev_hdr && ev_hdr_only)) begin
        train_q    <= 1'b0;
      end
      if (ev_hdr)
        gate_train_q <= train_q & ~ev_hdr_only;
    end
  end

  assign cur_tag = cur_bank_q;

  // Training data of the gate whose header is in stage A
  assign hdr_train = train_q & ~ev_hdr_only;

  // Pending or active configuration
  logic [WNUM-1:0] hdr_window;
  logic [WNUM-1:0] window_ahead;
  logic        use_nxt;
  logic [15:0] g_scale_q;
  logic [21:0] g_floor_q;
  logic        gclk_g;

  assign hdr_window = WNUM'(hdr_gate >> WSHIFT);
  // Window numbers wrap, so the header is at or past the effective window
  // when their difference lies in the lower half of the range, as at the top.
  assign window_ahead = hdr_window - WNUM'(nxt_window);
  assign use_nxt      = nxt_valid && !window_ahead[WNUM-1];

  rdc_clock_gate u_cg_g (.clk(clk), .enable(ev_hdr), .test_enable(test_en), .gated_clk(gclk_g));

  // The last threshold of the previous gate is formed in the header cycle at
  // the latest, so it still sees the scale and floor of its own gate.
  always_ff @(posedge gclk_g) begin
    g_scale_q <= use_nxt ? nxt_scale : act_scale;
    g_floor_q <= use_nxt ? nxt_floor : act_floor;
  end

  // --------------------------------------------------------------------------
  // Sum store
  // --------------------------------------------------------------------------

  logic [21:0] bank0_q [BINS];
  logic [21:0] bank1_q [BINS];

  for (genvar i = 0; i < BINS; i++) begin : g_sum
    logic        hit;
    logic        gclk0, gclk1;
    logic [21:0] e0_q, e1_q;
    assign hit = s_v && (s_bin == 7'(i));
    rdc_clock_gate u_cg0 (.clk(clk), .enable(hit & ~s_tag), .test_enable(test_en), .gated_clk(gclk0));
    rdc_clock_gate u_cg1 (.clk(clk), .enable(hit &  s_tag), .test_enable(test_en), .gated_clk(gclk1));
    always_ff @(posedge gclk0) e0_q <= s_sum;
    always_ff @(posedge gclk1) e1_q <= s_sum;
    assign bank0_q[i] = e0_q;
    assign bank1_q[i] = e1_q;
  end

  // R(0) of the next gate from bins 2..13 and 115..126. The sum of bin 0
  // clears it, to keep sums of an early-ended gate out of the next gate.
  logic [RW-1:0] r0_q;
  logic          r0_set;

  assign r0_set = ((s_bin >= 7'd2) && (s_bin <= 7'd13)) || ((s_bin >= 7'd115) && (s_bin <= 7'd126));

  logic gclk_r0;

  rdc_clock_gate u_cg_r0 (
    .clk         (clk),
    .enable      (!rst_n || (s_v && ((s_bin == 7'd0) || r0_set))),
    .test_enable (test_en),
    .gated_clk   (gclk_r0)
  );

  always_ff @(posedge gclk_r0) begin
    if (!rst_n || (s_bin == 7'd0))
      r0_q <= '0;
    else
      r0_q <= r0_q + RW'(s_sum);
  end

  // --------------------------------------------------------------------------
  // Running training sum
  // --------------------------------------------------------------------------

  logic [2:0]    rd_n_q;       // reads left
  logic [6:0]    rd_b_q;       // bin b
  logic [6:0]    rd_off;
  logic          rd_sub;
  logic          ra_v_q, ra_sub_q;
  logic [6:0]    ra_addr_q;
  logic          g1_v_q, g1_sub_q;
  logic [1:0]    g1_sel_q;
  logic [21:0]   g1_d_q [4];
  logic          rd_v_q, rd_sub_q;
  logic [21:0]   rd_d_q;
  logic [RW-1:0] racc_q;       // R(b), then R(b+1)
  logic [RW-1:0] rcur_q;       // R(b) for beats 1..15

  // S'(b-1) is read last because for bin 0 it is S'(127) of the previous
  // gate, which can be written up to four cycles after the next header.
  always_comb begin
    unique case (rd_n_q)
      3'd4:    begin rd_off = 7'd14;  rd_sub = 1'b0; end   // + S'(b+14)
      3'd3:    begin rd_off = 7'd2;   rd_sub = 1'b1; end   // - S'(b+2)
      3'd2:    begin rd_off = 7'd115; rd_sub = 1'b1; end   // - S'(b-13)
      default: begin rd_off = 7'd127; rd_sub = 1'b0; end   // + S'(b-1)
    endcase
  end

  // Read sequence from beat 0
  always_ff @(posedge clk) begin
    if (!rst_n || ev_hdr) begin
      rd_n_q <= '0;
      ra_v_q <= 1'b0;
      g1_v_q <= 1'b0;
      rd_v_q <= 1'b0;
    end else begin
      if (ev_smp && ev_k0)
        rd_n_q <= 3'd4;
      else if (rd_n_q != 3'd0)
        rd_n_q <= rd_n_q - 3'd1;
      ra_v_q <= (rd_n_q != 3'd0);
      g1_v_q <= ra_v_q;
      rd_v_q <= g1_v_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_smp && ev_k0)
      rd_b_q <= ev_bin;
    ra_addr_q <= rd_b_q + rd_off;
    ra_sub_q  <= rd_sub;
    g1_sub_q  <= ra_sub_q;
    g1_sel_q  <= ra_addr_q[6:5];
    rd_sub_q  <= g1_sub_q;
  end

  logic gclk_g1, gclk_rd;

  rdc_clock_gate u_cg_g1 (.clk(clk), .enable(ra_v_q), .test_enable(test_en), .gated_clk(gclk_g1));
  rdc_clock_gate u_cg_rd (.clk(clk), .enable(g1_v_q), .test_enable(test_en), .gated_clk(gclk_rd));

  // 64:1 bank and entry select
  always_ff @(posedge gclk_g1) begin
    for (int j = 0; j < 4; j++)
      g1_d_q[j] <= cur_bank_q ? bank0_q[{2'(j), ra_addr_q[4:0]}]
                              : bank1_q[{2'(j), ra_addr_q[4:0]}];
  end

  // 4:1 select
  always_ff @(posedge gclk_rd)
    rd_d_q <= g1_d_q[g1_sel_q];

  // Accumulate R(b+1)
  logic gclk_racc;

  rdc_clock_gate u_cg_racc (
    .clk         (clk),
    .enable      (!rst_n || ev_hdr || rd_v_q),
    .test_enable (test_en),
    .gated_clk   (gclk_racc)
  );

  always_ff @(posedge gclk_racc) begin
    if (!rst_n)
      racc_q <= '0;
    else if (ev_hdr)
      racc_q <= r0_q;
    else
      racc_q <= rd_sub_q ? (racc_q - RW'(rd_d_q)) : (racc_q + RW'(rd_d_q));
  end

  // --------------------------------------------------------------------------
  // Threshold
  // --------------------------------------------------------------------------

  logic          k0;
  logic [RW-1:0] m_op;
  logic          m_bit;
  logic [RW:0]   m_sum;
  logic [RW-1:0] m_a_q;        // partial product, upper part
  logic [3:0]    m_l_q;        // product bits 15:12
  logic [14:0]   sc_q;         // scale bits left
  logic          m_done_q;
  logic [21:0]   t_q;
  logic          gclk_m;

  // Bit-serial scale multiply, LSB first
  assign k0    = ev_k0;
  assign m_op  = k0 ? racc_q : rcur_q;
  assign m_bit = k0 ? g_scale_q[0] : sc_q[0];
  assign m_sum = {1'b0, (k0 ? {RW{1'b0}} : m_a_q)} + {1'b0, (m_bit ? m_op : {RW{1'b0}})};

  rdc_clock_gate u_cg_m (.clk(clk), .enable(ev_smp), .test_enable(test_en), .gated_clk(gclk_m));

  always_ff @(posedge gclk_m) begin
    m_a_q <= m_sum[RW:1];
    m_l_q <= {m_sum[0], m_l_q[3:1]};
    sc_q  <= k0 ? g_scale_q[15:1] : {1'b0, sc_q[14:1]};
    if (k0)
      rcur_q <= racc_q;
  end

  // (scale * R) >> 12 after 16 steps
  logic        p_sat;
  logic [21:0] p_low;

  assign p_sat = |m_a_q[RW-1:18];
  assign p_low = {m_a_q[17:0], m_l_q};

  // The threshold is ready one cycle after beat 15, ahead of the bin sum four
  // cycles after it. An all-ones threshold can never be exceeded and marks a
  // gate without training data or a product beyond 22 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_done_q <= 1'b0;
      t_q      <= '1;
    end else begin
      m_done_q <= ev_smp && (ev_k == 4'd15);
      if (m_done_q)
        t_q <= (!gate_train_q || p_sat) ? '1
             : ((p_low > g_floor_q) ? p_low : g_floor_q);
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_v    <= 1'b0;
      dec_keep <= 1'b0;
    end else begin
      dec_v    <= s_v;
      dec_keep <= s_v && (s_sum > t_q);
    end
  end

endmodule
