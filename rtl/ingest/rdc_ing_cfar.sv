// ============================================================================
// rdc_ing_cfar.sv  Cell-averaging threshold and keep decision (clk_ing)
// ============================================================================
//
// Sum store: two banks of 128 x 22-bit bin sums in clock-gated flops (one
// clock gate per entry). The gate being received writes bank cur_bank; the
// other bank holds the sums of the previous completed gate of the partition.
// The bank roles swap on the 2,048th sample beat; each bin sum carries the
// bank tag of its beats, so the last sums of a gate still land in its bank
// after the swap.
//
// Training sum R(b) = sum of S'(b') for b' = b-13..b-2 and b+2..b+13 (mod
// 128), running:
//   R(0)   is accumulated while the previous gate is received (r0_q);
//   R(b+1) = R(b) + S'(b+14) - S'(b+2) - S'(b-13) + S'(b-1)
//          four reads of the previous bank, started by beat 0 of bin b.
// A read goes through a 64:1 stage (bank and 32 entries) and a 4:1 stage,
// each registered. S'(b-1) is read last: for bin 0 it is S'(127), which is
// written four cycles after the header of the next gate at the earliest.
//
// Threshold T(b) = max(floor, (scale * R(b)) >> 12): the product is formed
// bit-serially, one scale bit per sample beat of bin b (LSB first, 27-bit
// partial product shifted right), so it is ready one cycle after beat 15 of
// the bin, before the bin sum (four cycles after beat 15). A threshold of
// 2^22-1 can never be exceeded and stands for "keep nothing" (gate without
// training data) and for a product beyond 22 bits.
//
// Configuration: at each gate header the pending configuration is applied if
// it exists and the header's window W is at least its effective window,
// otherwise the active one. The scale and floor of a gate are registered at
// its header; the last threshold of the previous gate is formed in the cycle
// of the header at the latest, so it still uses its own gate's values.
//
// Training validity: set when a gate completes (2,048 sample beats), cleared
// by reset, by an early end and by a header-only gate packet. A gate keeps
// bins only if it was valid at its header.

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
  // configuration (ingest domain)
  input  logic [15:0] act_scale,
  input  logic [21:0] act_floor,
  input  logic        nxt_valid,
  input  logic [15:0] nxt_scale,
  input  logic [21:0] nxt_floor,
  input  logic [21:0] nxt_window,
  // bank tag of the beats entering the magnitude pipeline
  output logic        cur_tag,
  // bin sums
  input  logic        s_v,
  input  logic [6:0]  s_bin,
  input  logic        s_tag,
  input  logic [SUM_BITS-1:0] s_sum,
  // decision, one per bin sum
  output logic        dec_v,
  output logic        dec_keep
);

  localparam int WSHIFT = $clog2(WINDOW_GATES);   // rdc_pkg, from BITMAP_GATES
  localparam int RW     = 27;     // 24 sums of up to 3,145,600

  // --------------------------------------------------------------------------
  // Training state and gate configuration
  // --------------------------------------------------------------------------

  logic cur_bank_q;
  logic train_q;
  logic gate_train_q;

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

  logic [WINDOW_BITS-1:0] hdr_window;
  logic        use_nxt;
  logic [15:0] g_scale_q;
  logic [21:0] g_floor_q;
  logic        gclk_g;

  assign hdr_window = WINDOW_BITS'(hdr_gate >> WSHIFT);
  assign use_nxt    = nxt_valid && (hdr_window >= nxt_window);

  rdc_clock_gate u_cg_g (.clk(clk), .enable(ev_hdr), .test_enable(test_en), .gated_clk(gclk_g));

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

  // R(0) of the next gate: sums of bins 2..13 and 115..126 of this gate.
  // Cleared by the sum of bin 0, so that the sums of an early-ended gate
  // still in the pipeline cannot reach the next gate's value.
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
  // Running training sum: four reads of the previous bank per bin
  // --------------------------------------------------------------------------

  logic [2:0]    rd_n_q;       // reads still to issue
  logic [6:0]    rd_b_q;       // bin whose successor's sum is being formed
  logic [6:0]    rd_off;
  logic          rd_sub;
  logic          ra_v_q, ra_sub_q;
  logic [6:0]    ra_addr_q;
  logic          g1_v_q, g1_sub_q;
  logic [1:0]    g1_sel_q;
  logic [21:0]   g1_d_q [4];
  logic          rd_v_q, rd_sub_q;
  logic [21:0]   rd_d_q;
  logic [RW-1:0] racc_q;       // R(b) at beat 0 of bin b, then R(b+1)
  logic [RW-1:0] rcur_q;       // R(b) for beats 1..15 of bin b

  always_comb begin
    unique case (rd_n_q)
      3'd4:    begin rd_off = 7'd14;  rd_sub = 1'b0; end   // + S'(b+14)
      3'd3:    begin rd_off = 7'd2;   rd_sub = 1'b1; end   // - S'(b+2)
      3'd2:    begin rd_off = 7'd115; rd_sub = 1'b1; end   // - S'(b-13)
      default: begin rd_off = 7'd127; rd_sub = 1'b0; end   // + S'(b-1)
    endcase
  end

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

  always_ff @(posedge gclk_g1) begin
    for (int j = 0; j < 4; j++)
      g1_d_q[j] <= cur_bank_q ? bank0_q[{2'(j), ra_addr_q[4:0]}]
                              : bank1_q[{2'(j), ra_addr_q[4:0]}];
  end

  always_ff @(posedge gclk_rd)
    rd_d_q <= g1_d_q[g1_sel_q];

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
  // Threshold: bit-serial scale multiply over the 16 beats of the bin
  // --------------------------------------------------------------------------

  logic          k0;
  logic [RW-1:0] m_op;
  logic          m_bit;
  logic [RW:0]   m_sum;
  logic [RW-1:0] m_a_q;        // upper part of the partial product
  logic [3:0]    m_l_q;        // product bits 15:12
  logic [14:0]   sc_q;         // scale bits still to use
  logic          m_done_q;
  logic [21:0]   t_q;
  logic          gclk_m;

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

  // (scale * R) >> 12 = {m_a_q, m_l_q} after the 16th step
  logic        p_sat;
  logic [21:0] p_low;

  assign p_sat = |m_a_q[RW-1:18];
  assign p_low = {m_a_q[17:0], m_l_q};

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
