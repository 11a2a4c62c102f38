// ============================================================================
// rdc_ing_fifo.sv  Speculative asynchronous FIFO, clk_ing -> clk_core
// ============================================================================
//
// Every record of the ingest stream takes one entry, written in the cycle its
// beat is in stage A: a gate header (ENTRY_HEAD), each sample beat of an open
// gate (ENTRY_WORD), an early end (ENTRY_ENDZ) and a configuration payload
// beat (ENTRY_CONFIG). An entry holds 128 data bits, its kind and a keep flag.
//
// Speculation: the 16 words of a bin are written as they arrive, with keep
// cleared. The keep decision of a bin arrives about five cycles after its
// last word, while the first words of the next bin are already written
// behind it, so a dropped bin is not taken back out of the FIFO: its keep
// flags stay clear and the core side skips the 16 entries (a hole). A kept
// bin has its 16 keep flags set. Words therefore never move and no decision
// delay line of 128-bit beats is needed.
//
// Commit: entries up to the first word of the oldest undecided bin are final
// (com). At most two bins are undecided: a complete one waiting for its
// decision (pend) and the one being received (cur). An early end drops both
// (the gate is delivered empty) and ignores a decision still in flight.
//
// Crossing: com can jump by 17 entries at once, so it is not crossed itself.
// The visible pointer vis follows com one entry per ingest cycle, and its
// Gray code (registered) is synchronized into clk_core: it changes in one
// bit per ingest cycle. The ingest side never stalls (ing_ready is never
// lowered for the read side), so the read pointer is not crossed back. The
// depth must cover the worst-case residence of an entry (see the report in
// doc or the design notes): about 24 entries with every bin kept at full
// rate; 32 entries leave margin for kept_ready stalls of a few cycles.
//
// Resets: the write side is reset with the ingest domain (which includes the
// core reset synchronized into it); the read side is reset by rd_rst_n, which
// the partition top holds low from a core reset or an ingest reset until the
// ingest domain has been seen leaving its reset, so both pointers are zero
// before either side moves again.
//
// The entry data is read by clk_core directly from the clk_ing flops: paths
// from the entry flops (and keep flags) to the core side are asynchronous,
// covered by the pointer protocol (an entry is stable for at least two core
// cycles before vis shows it).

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
  input  logic         wr_word0,     // this write is word 0 of a bin
  input  logic         wr_word15,    // this write is word 15 of a bin
  input  logic         wr_early,     // gate ended early (with an ENDZ write)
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
  logic [AW:0]    com;
  logic [AW:0]    vis_q, vis_d;
  logic [AW:0]    vis_g_q;
  logic           dec_hit;

  assign dec_hit = dec_v & pend_v_q;

  always_ff @(posedge clk_ing) begin
    if (!ing_rst_n) begin
      wptr_q     <= '0;
      cur_ptr_q  <= '0;
      pend_ptr_q <= '0;
      cur_v_q    <= 1'b0;
      pend_v_q   <= 1'b0;
    end else begin
      if (wr_en)
        wptr_q <= wptr_q + 1'b1;
      if (dec_hit)
        pend_v_q <= 1'b0;
      if (wr_word0) begin
        cur_ptr_q <= wptr_q;
        cur_v_q   <= 1'b1;
      end
      if (wr_word15) begin
        pend_ptr_q <= cur_ptr_q;
        pend_v_q   <= 1'b1;
        cur_v_q    <= 1'b0;
      end
      if (wr_early) begin
        cur_v_q  <= 1'b0;
        pend_v_q <= 1'b0;
      end
    end
  end

  assign com   = pend_v_q ? pend_ptr_q : (cur_v_q ? cur_ptr_q : wptr_q);
  assign vis_d = vis_q + {{AW{1'b0}}, (vis_q != com)};

  always_ff @(posedge clk_ing) begin
    if (!ing_rst_n) begin
      vis_q   <= '0;
      vis_g_q <= '0;
    end else begin
      vis_q   <= vis_d;
      vis_g_q <= bin2gray(vis_d);
    end
  end

  // Entries: data and kind behind one clock gate each, keep flags apart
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

  // keep flag of entry i: cleared when the entry is written, set to the
  // decision when it belongs to the pending bin (pend_ptr .. pend_ptr+15)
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
  logic [DEPTH-1:0] rsel_q;     // one-hot of rptr_q[AW-1:0]

  rdc_sync #(.WIDTH(AW+1), .STAGES(2)) u_sync_vis (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (vis_g_q),
    .q     (vis_g_s)
  );

  assign rptr_inc = rptr_q + 1'b1;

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
  // AND-OR read multiplexer with a registered one-hot select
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
  // Simulation only: overflow check and occupancy high-water mark
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // verilator lint_off BLKSEQ
  int unsigned occ_max;
  logic [AW:0] occ;
  initial occ_max = 0;
  assign occ = wptr_q - rptr_q;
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
