// ============================================================================
// rdc_ing_fifo.sv  Speculative asynchronous FIFO to the core domain
// ============================================================================

module rdc_ing_fifo
  import rdc_pkg::*;
#(
  parameter int DEPTH = ING_FIFO_DEPTH
) (
  // ingest side
  input  logic         clk_ing,
  input  logic         ing_rst_n,
  input  logic         test_en,
  input  logic         wr_en,
  input  logic [1:0]   wr_kind,
  input  logic [127:0] wr_data,
  input  logic         wr_word0,
  input  logic         wr_word15,
  input  logic         wr_early,     // with the ENDZ write
  input  logic         dec_v,
  input  logic         dec_keep,
  // core side
  input  logic         clk_core,
  input  logic         rd_rst_n,
  output logic         rd_avail,
  output logic [1:0]   rd_kind,
  output logic         rd_keep,
  output logic [127:0] rd_data,
  input  logic         rd_take
);

  // The read pointer is not crossed back because the ingest side never
  // stalls. DEPTH must cover the worst-case residence of an entry, about 24
  // entries at full rate with every bin kept.
  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] bin2gray(input logic [AW:0] b);
    bin2gray = b ^ (b >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Write side (clk_ing)
  // --------------------------------------------------------------------------

  logic [AW:0]    wptr_q;
  logic [AW:0]    cur_ptr_q, pend_ptr_q;
  logic           cur_v_q, pend_v_q;
  logic           pend_own_q;
  logic [AW:0]    com;
  logic [AW:0]    vis_q, vis_d;
  logic [AW:0]    vis_g_q;
  logic           dec_hit;

  assign dec_hit = dec_v & pend_v_q;

  // Undecided bins
  always_ff @(posedge clk_ing) begin
    if (!ing_rst_n) begin
      wptr_q     <= '0;
      cur_ptr_q  <= '0;
      pend_ptr_q <= '0;
      cur_v_q    <= 1'b0;
      pend_v_q   <= 1'b0;
      pend_own_q <= 1'b0;
    end else begin
      if (wr_en)
        wptr_q <= wptr_q + 1'b1;
      if (dec_hit)
        pend_v_q <= 1'b0;
      if (wr_word0) begin
        cur_ptr_q <= wptr_q;
        cur_v_q   <= 1'b1;
      end
      if (wr_en && (wr_kind == ENTRY_HEAD))
        pend_own_q <= 1'b0;
      if (wr_word15) begin
        pend_ptr_q <= cur_ptr_q;
        pend_v_q   <= 1'b1;
        pend_own_q <= 1'b1;
        cur_v_q    <= 1'b0;
      end
      // An early end drops the bins of its own gate, and a decision still in
      // flight for them then finds pend_v_q clear and is ignored. The pending
      // bin may still be the last bin of the gate before, whose decision
      // comes some five cycles after its last word, so that one stays.
      if (wr_early) begin
        cur_v_q <= 1'b0;
        if (pend_own_q)
          pend_v_q <= 1'b0;
      end
    end
  end

  // Commit point and visible pointer
  assign com   = pend_v_q ? pend_ptr_q : (cur_v_q ? cur_ptr_q : wptr_q);
  assign vis_d = vis_q + {{AW{1'b0}}, (vis_q != com)};

  // com can jump by 17 entries at once and is not crossed. vis follows it by
  // one entry per cycle, so its registered Gray code changes in one bit.
  always_ff @(posedge clk_ing) begin
    if (!ing_rst_n) begin
      vis_q   <= '0;
      vis_g_q <= '0;
    end else begin
      vis_q   <= vis_d;
      vis_g_q <= bin2gray(vis_d);
    end
  end

  // Entry storage
  logic [127:0]   ent_data [DEPTH];
  logic [1:0]     ent_kind [DEPTH];
  logic [DEPTH-1:0] ent_keep_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_ent
    logic         gclk;
    logic [127:0] data_q;
    logic [1:0]   kind_q;
    rdc_clock_gate u_cg (
      .clk         (clk_ing),
      .enable      (wr_en && (wptr_q[AW-1:0] == AW'(i))),
      .test_enable (test_en),
      .gated_clk   (gclk)
    );
    always_ff @(posedge gclk) begin
      data_q <= wr_data;
      kind_q <= wr_kind;
    end
    assign ent_data[i] = data_q;
    assign ent_kind[i] = kind_q;
  end

  // Words are written with keep clear and never taken back, because the next
  // bin is already behind them when the decision arrives. A kept bin has its
  // 16 flags set, and a dropped bin stays as a hole that the core side skips.
  always_ff @(posedge clk_ing) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [AW-1:0] rel;
      rel = AW'(i) - pend_ptr_q[AW-1:0];
      if (wr_en && (wptr_q[AW-1:0] == AW'(i)))
        ent_keep_q[i] <= 1'b0;
      else if (dec_hit && (rel < AW'(BEATS_PER_BIN)))
        ent_keep_q[i] <= dec_keep;
    end
  end

  // --------------------------------------------------------------------------
  // Read side (clk_core)
  // --------------------------------------------------------------------------

  logic [AW:0] vis_g_s;
  logic [AW:0] rptr_q;
  logic [AW:0] rptr_g_q;
  logic [AW:0] rptr_inc;
  logic [DEPTH-1:0] rsel_q;     // one-hot rptr_q

  rdc_sync #(.WIDTH(AW+1), .STAGES(2)) u_sync_vis (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (vis_g_q),
    .q     (vis_g_s)
  );

  assign rptr_inc = rptr_q + 1'b1;

  // rd_rst_n is held low until the write side has been cleared, so both
  // pointers are zero before either side moves again.
  always_ff @(posedge clk_core) begin
    if (!rd_rst_n) begin
      rptr_q   <= '0;
      rptr_g_q <= '0;
      rsel_q   <= DEPTH'(1);
    end else if (rd_take) begin
      rptr_q   <= rptr_inc;
      rptr_g_q <= bin2gray(rptr_inc);
      rsel_q   <= {rsel_q[DEPTH-2:0], rsel_q[DEPTH-1]};
    end
  end

  assign rd_avail = (vis_g_s != rptr_g_q);

  // The entries are read straight from the clk_ing flops. These paths are
  // asynchronous and safe, because an entry is stable for at least two core
  // cycles before vis shows it.
  always_comb begin
    rd_data = '0;
    rd_kind = '0;
    rd_keep = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data |= ent_data[i] & {128{rsel_q[i]}};
      rd_kind |= ent_kind[i] & {2{rsel_q[i]}};
      rd_keep |= ent_keep_q[i] & rsel_q[i];
    end
  end

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // verilator lint_off BLKSEQ
  int unsigned occ_max;
  logic [AW:0] occ;
  initial occ_max = 0;
  assign occ = wptr_q - rptr_q;

  // Overflow and high-water mark
  always @(posedge clk_ing) begin
    if (ing_rst_n && rd_rst_n && wr_en) begin
      if (int'(occ) + 1 > int'(occ_max))
        occ_max = int'(occ) + 1;
      if (int'(occ) >= DEPTH)
        $error("rdc_ing_fifo: overflow (write %0d, read %0d)", wptr_q, rptr_q);
    end
  end
  // verilator lint_on BLKSEQ
`endif

endmodule
