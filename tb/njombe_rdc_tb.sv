// ============================================================================
// njombe_rdc_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module njombe_rdc_tb;

  import rdc_pkg::*;
  import rdc_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name   = "workload";
  string case_name   = "detect_basic";
  string case_dir    = "";
  real   period_ns   = 1.0;
  real   ing_period [PARTS];
  real   ing_phase  [PARTS];
  real   t0;

  // ==========================================================================
  // Clocks, resets and test inputs
  // ==========================================================================

  logic        clk_core       = 1'b0;
  logic        clk_ing [PARTS];
  logic        rst_core_n     = 1'b0;
  logic        rst_ing_n [PARTS];
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [19:0] scan_in        = '0;
  wire  [19:0] scan_out;
  wire         clk_out;
  bit          clocks_on      = 0;
  bit          started        = 0;
  bit          judge          = 0;

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      clk_ing[p]   = 1'b0;
      rst_ing_n[p] = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  for (genvar p = 0; p < PARTS; p++) begin : ing_clock
    initial begin
      wait (clocks_on);
      #(ing_phase[p]);
      forever #(ing_period[p] / 2.0) clk_ing[p] = ~clk_ing[p];
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         ing_valid [PARTS];
  wire          ing_ready [PARTS];
  logic [127:0] ing_data  [PARTS];
  logic         ing_last  [PARTS];

  logic         gth_req_valid  = 1'b0;
  wire          gth_req_ready;
  logic [3:0]   gth_req_window = '0;
  logic [2:0]   gth_req_gate   = '0;
  logic [6:0]   gth_req_bin    = '0;
  logic         gth_req_orient = 1'b0;
  logic [1:0]   gth_req_index  = '0;
  wire          gth_rsp_valid;
  wire          gth_rsp_kept;
  wire          gth_rsp_closed;
  wire  [3:0]   gth_rsp_window;
  wire  [511:0] gth_rsp_data;
  wire          gth_win_valid;
  wire          gth_win_last;
  wire  [3:0]   gth_win_window;
  wire  [2:0]   gth_win_gate;
  wire  [127:0] gth_win_bitmap;
  wire  [7:0]   gth_win_dropped;

  njombe_rdc dut (
    .clk_core        (clk_core),
    .clk_ing0        (clk_ing[0]),
    .clk_ing1        (clk_ing[1]),
    .clk_ing2        (clk_ing[2]),
    .clk_ing3        (clk_ing[3]),
    .rst_core_n      (rst_core_n),
    .rst_ing0_n      (rst_ing_n[0]),
    .rst_ing1_n      (rst_ing_n[1]),
    .rst_ing2_n      (rst_ing_n[2]),
    .rst_ing3_n      (rst_ing_n[3]),
    .clk_out         (clk_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing0_valid      (ing_valid[0]),
    .ing0_ready      (ing_ready[0]),
    .ing0_data       (ing_data[0]),
    .ing0_last       (ing_last[0]),
    .ing1_valid      (ing_valid[1]),
    .ing1_ready      (ing_ready[1]),
    .ing1_data       (ing_data[1]),
    .ing1_last       (ing_last[1]),
    .ing2_valid      (ing_valid[2]),
    .ing2_ready      (ing_ready[2]),
    .ing2_data       (ing_data[2]),
    .ing2_last       (ing_last[2]),
    .ing3_valid      (ing_valid[3]),
    .ing3_ready      (ing_ready[3]),
    .ing3_data       (ing_data[3]),
    .ing3_last       (ing_last[3]),
    .gth_req_valid   (gth_req_valid),
    .gth_req_ready   (gth_req_ready),
    .gth_req_window  (gth_req_window),
    .gth_req_gate    (gth_req_gate),
    .gth_req_bin     (gth_req_bin),
    .gth_req_orient  (gth_req_orient),
    .gth_req_index   (gth_req_index),
    .gth_rsp_valid   (gth_rsp_valid),
    .gth_rsp_kept    (gth_rsp_kept),
    .gth_rsp_closed  (gth_rsp_closed),
    .gth_rsp_window  (gth_rsp_window),
    .gth_rsp_data    (gth_rsp_data),
    .gth_win_valid   (gth_win_valid),
    .gth_win_last    (gth_win_last),
    .gth_win_window  (gth_win_window),
    .gth_win_gate    (gth_win_gate),
    .gth_win_bitmap  (gth_win_bitmap),
    .gth_win_dropped (gth_win_dropped)
  );

  // ==========================================================================
  // Reset bounds
  // ==========================================================================

  // Cycles of the port's own clock in which it may still transfer after a
  // reset pin falls
  localparam int ING_RESET_CYCLES  = 3;
  localparam int CORE_RESET_CYCLES = 5;
  localparam int GTH_RESET_CYCLES  = 3;

  // Shortest pulse on a reset pin, three cycles of the slowest clock
  real min_reset_ns = 6.0;
  real core_fell_ns = 0.0;
  real ing_fell_ns [PARTS];

  always @(rst_core_n)
    if (!rst_core_n)
      core_fell_ns = $realtime;
    else if ($realtime - core_fell_ns < min_reset_ns - 0.001)
      error($sformatf("bench: rst_core_n pulse of %0.3f ns", $realtime - core_fell_ns));

  for (genvar p = 0; p < PARTS; p++) begin : ing_pulse
    initial ing_fell_ns[p] = 0.0;

    always @(rst_ing_n[p])
      if (!rst_ing_n[p])
        ing_fell_ns[p] = $realtime;
      else if ($realtime - ing_fell_ns[p] < min_reset_ns - 0.001)
        error($sformatf("bench: rst_ing%0d_n pulse of %0.3f ns", p, $realtime - ing_fell_ns[p]));
  end

  // ==========================================================================
  // Shared state
  // ==========================================================================

  scoreboard   score;
  scoreboard   retired;
  target_table targets;
  packet       plans [PARTS][$];
  packet       current [PARTS];
  int          beat_index [PARTS];
  real         core_reset_ns = -1.0e9;

  function automatic void error(string msg);
    reporter::now_ns = $realtime;
    reporter::error(msg);
  endfunction

  function automatic void note(string msg);
    reporter::now_ns = $realtime;
    reporter::note(msg);
  endfunction

  // ==========================================================================
  // Engines
  // ==========================================================================

  // Each engine drives on its falling edge and sees the handshake on the
  // rising edge. It is stalled by a reset, never reset itself, and a packet
  // with gap_every set lowers valid for one cycle that often.
  bit gapped  [PARTS];
  bit gap_now [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : engine
    initial begin
      gapped[p]     = 0;
      ing_valid[p]  = 1'b0;
      ing_data[p]   = '0;
      ing_last[p]   = 1'b0;
      current[p]    = null;
      beat_index[p] = 0;
      wait (started);
      forever begin
        @(negedge clk_ing[p]);
        if (current[p] == null && plans[p].size() > 0)
          if ($realtime >= plans[p][0].start_ns) begin
            current[p]    = plans[p].pop_front();
            beat_index[p] = 0;
          end
        gap_now[p] = 0;
        if (current[p] != null)
          if (current[p].gap_every > 0 && !gapped[p])
            gap_now[p] = (beat_index[p] % current[p].gap_every == current[p].gap_every - 1);
        if (gap_now[p]) begin
          ing_valid[p] = 1'b0;
          ing_last[p]  = 1'b0;
          gapped[p]    = 1;
        end else if (current[p] != null) begin
          ing_valid[p] = 1'b1;
          ing_data[p]  = current[p].beat(beat_index[p], targets);
          ing_last[p]  = (beat_index[p] == current[p].beats() - 1);
        end else begin
          ing_valid[p] = 1'b0;
          ing_last[p]  = 1'b0;
        end
        @(posedge clk_ing[p]);
        if (ing_valid[p] && ing_ready[p] && current[p] != null) begin
          gapped[p] = 0;
          beat_index[p]++;
          if (beat_index[p] == current[p].beats())
            current[p] = null;
        end
      end
    end
  end

  // ==========================================================================
  // Ingest port monitors
  // ==========================================================================


  bit  measure_ingest = 0;
  bit  full_rate      = 0;
  int  offered    [PARTS];
  int  accepted   [PARTS];
  int  quiet      [PARTS];
  int  ing_edges  [PARTS];
  int  core_edges [PARTS];
  int  lost_beats = 0;
  int  ready_rise_max = 0;
  bit  core_last  [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : port_monitor
    initial begin
      offered[p]    = 0;
      accepted[p]   = 0;
      quiet[p]      = 0;
      ing_edges[p]  = 0;
      core_edges[p] = 0;
    end

    always @(posedge clk_ing[p]) begin
      bit stopped;
      ing_edges[p]  = rst_ing_n[p] ? 0 : ing_edges[p] + 1;
      core_edges[p] = rst_core_n ? 0 : core_edges[p] + 1;
      stopped = (!rst_ing_n[p] && ing_edges[p] > ING_RESET_CYCLES)
             || (!rst_core_n && core_edges[p] > CORE_RESET_CYCLES);

      if (ing_valid[p] && ing_ready[p] && started) begin
        reporter::now_ns = $realtime;
        if (rst_ing_n[p] && rst_core_n) begin
          score.beat(p, ing_data[p], ing_last[p], $realtime);
        end else begin
          lost_beats++;
          score.lost_beat(p, ing_data[p], ing_last[p], $realtime,
                          !rst_ing_n[p] && !rst_core_n);
        end
      end

      if (measure_ingest && ing_valid[p]) begin
        offered[p]++;
        if (ing_ready[p])
          accepted[p]++;
      end

      // The ingest side never stalls, so ready holds at full rate whatever
      // the write crossbar does
      if (full_rate && ing_valid[p] && ing_ready[p] !== 1'b1)
        error($sformatf("ing%0d_ready low at full rate", p));

      // Ready is low from the bound after a reset pin falls until the reset
      // ends, and high soon after both resets end
      if (judge) begin
        if (!rst_ing_n[p] || !rst_core_n) begin
          quiet[p]     = 0;
          core_last[p] = !rst_core_n;
          if (stopped && ing_ready[p] !== 1'b0)
            error($sformatf("ing%0d_ready high %0d ingest cycles after rst_ing%0d_n and %0d after rst_core_n fell",
                            p, ing_edges[p], p, core_edges[p]));
        end else begin
          quiet[p]++;
          if (ing_ready[p] === 1'b1 && quiet[p] > ready_rise_max && quiet[p] < 1000)
            ready_rise_max = quiet[p];
          if (ing_ready[p] === 1'b1 && quiet[p] < 1000)
            ready_edge(p, quiet[p]);
          if (quiet[p] > 64 && ing_ready[p] !== 1'b1)
            error($sformatf("ing%0d_ready low %0d cycles after reset", p, quiet[p]));
          if (ing_ready[p] === 1'b1)
            quiet[p] = 1000;
        end
      end
    end
  end

  // First edge that can transfer a beat after the last reset pin rose. The
  // ingest path takes the bus on its sixth edge and once more three edges
  // later when the synchronized cfg_toggle is high. The core path adds its
  // own synchronizer and a phase of clk_ingp against clk_core.
  function automatic void ready_edge(int p, int edge_count);
    if (core_last[p] && edge_count != 14 && edge_count != 15)
      error($sformatf("ing%0d_ready first high on ingest edge %0d after rst_core_n rose, expected 14 or 15",
                      p, edge_count));
    if (!core_last[p] && edge_count != 11 && edge_count != 14)
      error($sformatf("ing%0d_ready first high on ingest edge %0d after rst_ing%0d_n rose, expected 11 or 14",
                      p, edge_count, p));
  endfunction

  // ==========================================================================
  // Gather port
  // ==========================================================================

  request       req_queue [$];
  request       pending   [$];
  int           out_edge        = 0;
  int           latency_max     = 0;
  bit           auto_read       = 1;
  int           full_reads      = 0;
  int           cells_limit     = SLOTS;
  int           figure_window   = -1;
  int           burst_count     = 0;
  real          burst_first     = 0.0;
  real          burst_last      = 0.0;
  int           burst_rsp       = 0;
  int           burst_rsp_first = 0;
  int           burst_rsp_last  = 0;
  real          span_first      = 0.0;
  real          span_last       = 0.0;
  int           ready_quiet     = 0;
  int           reset_edge      = -100;
  int           acted_edge      = -100;
  real          rec_start_ns    = 0.0;
  bit           will_accept     = 0;
  int           rec_count       = 0;
  int           sweep_open      = 0;
  int           sweep_closed    = 0;
  int           rec_window      = 0;
  int           rec_prior       = -1;
  int           rec_prior_edge  = -100;
  bit           gave_up         = 0;
  int           unanswered      = 0;
  logic [127:0] rec_bitmap  [BITMAP_GATES];
  int           rec_dropped [BITMAP_GATES];

  // Requests are driven on the falling edge of clk_out. Outputs are sampled
  // on the falling core edge before the rising edge of clk_out, because
  // clk_out edges coincide with core edges and core-domain outputs change
  // on them.
  bit offer;

  initial begin
    wait (started);
    forever begin
      @(negedge clk_out);
      offer = 0;
      if (req_queue.size() > 0)
        offer = ($realtime >= req_queue[0].not_before_ns);
      if (offer) begin
        gth_req_valid  = 1'b1;
        gth_req_window = 4'(req_queue[0].window);
        gth_req_gate   = 3'(req_queue[0].gate);
        gth_req_bin    = 7'(req_queue[0].bin);
        gth_req_orient = req_queue[0].orient[0];
        gth_req_index  = 2'(req_queue[0].index);
      end else begin
        gth_req_valid  = 1'b0;
      end

      @(negedge clk_core);
      sample_gather();

      @(posedge clk_out);
      out_edge++;
      if (will_accept) begin
        request req;
        req = req_queue.pop_front();
        req.accept_edge = out_edge;
        req.accept_ns   = $realtime;
        req.epoch       = score.epoch;
        pending.push_back(req);
        if (req.group == 1) begin
          if (burst_count == 0)
            burst_first = $realtime;
          burst_last = $realtime;
          burst_count++;
        end
      end
    end
  end

  lanes_t       held_data;
  logic [127:0] held_bitmap;
  logic [7:0]   held_dropped;
  bit           hold_known = 0;

  function automatic void sample_gather();
    request req;
    int     age;
    will_accept = gth_req_valid && gth_req_ready === 1'b1;
    if (!judge)
      return;
    reporter::now_ns = $realtime;

    // Data outputs hold their last value while their valid is low
    if (hold_known && rst_core_n && ready_quiet > 8) begin
      if (!gth_rsp_valid && gth_rsp_data !== held_data)
        error("gth_rsp_data changed while gth_rsp_valid was low");
      if (!gth_win_valid && (gth_win_bitmap !== held_bitmap || gth_win_dropped !== held_dropped))
        error("gth_win_bitmap or gth_win_dropped changed while gth_win_valid was low");
    end
    held_data    = gth_rsp_data;
    held_bitmap  = gth_win_bitmap;
    held_dropped = gth_win_dropped;
    hold_known   = rst_core_n;

    // Request ready may stay high for the first output cycles after
    // rst_core_n falls. The first cycle with ready low marks the reset as
    // acted.
    if (!rst_core_n) begin
      ready_quiet = 0;
      if (out_edge - reset_edge >= GTH_RESET_CYCLES && gth_req_ready !== 1'b0)
        error($sformatf("gth_req_ready high %0d output cycles after rst_core_n fell",
                        out_edge - reset_edge));
      if (acted_edge < reset_edge
          && (gth_req_ready === 1'b0 || out_edge - reset_edge >= GTH_RESET_CYCLES))
        acted_edge = out_edge;
    end else begin
      ready_quiet++;
      if (ready_quiet > 16 && gth_req_ready !== 1'b1)
        error("gth_req_ready low out of reset");
    end

    // Responses in request order, exactly GATHER_LATENCY edges after
    // acceptance
    if (gth_rsp_valid === 1'b1) begin
      if (pending.size() == 0) begin
        error("response without a request");
      end else if (pending[0].accept_edge + GATHER_LATENCY != out_edge) begin
        age = out_edge - pending[0].accept_edge;
        if (age > latency_max)
          latency_max = age;
        error($sformatf("response %0d output cycles after the oldest open request", age));
      end else begin
        req = pending.pop_front();
        if (latency_max < GATHER_LATENCY)
          latency_max = GATHER_LATENCY;
        if (optional(req) && gave_up)
          error($sformatf("request of output edge %0d answered after an earlier one at the core reset was not",
                          req.accept_edge));
        if (req.epoch != score.epoch)
          retired.response(req, out_edge, $realtime, gth_rsp_kept, gth_rsp_closed,
                           gth_rsp_window, gth_rsp_data);
        else
          score.response(req, out_edge, $realtime, gth_rsp_kept, gth_rsp_closed,
                         gth_rsp_window, gth_rsp_data);
        if (req.group == 1) begin
          if (burst_rsp == 0)
            burst_rsp_first = out_edge;
          burst_rsp_last = out_edge;
          burst_rsp++;
        end
        if (req.group == 2) begin
          if (gth_rsp_closed === 1'b1)
            sweep_closed++;
          else
            sweep_open++;
        end
      end
    end
    missing(out_edge);

    // Window records, consecutive, gate 0 first
    if (acted_edge >= reset_edge && out_edge > acted_edge && !rst_core_n)
      rec_count = 0;
    if (gth_win_valid === 1'b1) begin
      if (!rst_core_n && acted_edge >= reset_edge && out_edge > acted_edge)
        error("window record after the core reset acted");
      if (rec_count == 0) begin
        rec_window   = int'(gth_win_window);
        rec_start_ns = $realtime;
        // Records that follow a newer window's at once were waiting behind
        // them, and the older window must go first
        if (rec_prior >= 0 && out_edge == rec_prior_edge + 1
            && rec_window == (rec_prior + 15) % 16)
          error($sformatf("records of window %0d follow those of the newer window %0d",
                          rec_window, rec_prior));
      end
      else if (int'(gth_win_window) != rec_window)
        error($sformatf("record of window %0d inside window %0d", gth_win_window, rec_window));
      if (int'(gth_win_gate) != rec_count)
        error($sformatf("record of gate %0d, expected gate %0d", gth_win_gate, rec_count));
      if (rec_count < BITMAP_GATES) begin
        rec_bitmap[rec_count]  = gth_win_bitmap;
        rec_dropped[rec_count] = int'(gth_win_dropped);
      end
      rec_count++;
      if (gth_win_last === 1'b1) begin
        if (rec_count != WINDOW_GATES)
          error($sformatf("window %0d sent %0d records", rec_window, rec_count));
        else
          window_done(rec_window);
        rec_count      = 0;
        rec_prior      = rec_window;
        rec_prior_edge = out_edge;
      end else if (rec_count >= WINDOW_GATES) begin
        error($sformatf("window %0d records without last", rec_window));
        rec_count = 0;
      end
    end else begin
      if (rec_count != 0)
        error($sformatf("window %0d records not consecutive", rec_window));
      rec_count = 0;
    end
  endfunction

  // A request accepted in the last cycles up to the one in which ready fell
  // at a core reset may go unanswered. Once one of them has, no later one
  // may be answered.
  function automatic bit optional(request req);
    return acted_edge >= reset_edge && req.accept_edge <= acted_edge
        && req.accept_edge > acted_edge - GATHER_LATENCY;
  endfunction

  function automatic void missing(int due_edge);
    request req;
    while (pending.size() > 0) begin
      if (pending[0].accept_edge + GATHER_LATENCY > due_edge)
        break;
      req = pending.pop_front();
      if (optional(req)) begin
        gave_up = 1;
        unanswered++;
      end else begin
        error($sformatf("no response to request w%0d g%0d b%0d of output edge %0d",
                        req.window, req.gate, req.bin, req.accept_edge));
      end
    end
  endfunction

  // Output clock is clk_core divided by two, and runs through a core reset
  real out_last_edge      = -1.0;
  int  out_edges_in_reset = 0;

  always @(posedge clk_out) begin
    real gap;
    gap = $realtime - out_last_edge;
    if (judge && out_last_edge >= 0.0 && $realtime - core_reset_ns > 6.0 * period_ns
        && (gap < 1.99 * period_ns || gap > 2.01 * period_ns))
      error($sformatf("clk_out period %0.3f ns", gap));
    if (judge && !rst_core_n)
      out_edges_in_reset++;
    out_last_edge = $realtime;
  end

  function automatic void ask(int window, int gate, int bin, int orient, int index,
                              int group = 0, real not_before_ns = 0.0);
    request req = new(window, gate, bin, orient, index, group);
    req.not_before_ns = not_before_ns;
    req_queue.push_back(req);
  endfunction

  function automatic void window_done(int low);
    int full;
    if ($test$plusargs("show_records"))
      for (int g = 0; g < WINDOW_GATES; g++)
        note($sformatf("window %0d gate %0d bitmap %032h dropped %0d", low, g, rec_bitmap[g], rec_dropped[g]));
    // Records that began before rst_core_n fell belong to the old windows
    if (rec_start_ns < core_reset_ns) begin
      retired.window_records(low, rec_bitmap, rec_dropped, out_edge, $realtime);
      return;
    end
    score.window_records(low, rec_bitmap, rec_dropped, out_edge, $realtime);
    full = score.full_window(low);
    if (auto_read && full != NONE)
      read_window(low, full, rec_bitmap);
  endfunction

  // Every stored cell in four rows and four columns, then a few probes
  function automatic void read_window(int low, int full, logic [127:0] bitmap [BITMAP_GATES]);
    int     cells = 0;
    int     group;
    request req;
    int     free_bin;
    for (int g = 0; g < WINDOW_GATES; g++)
      cells += $countones(bitmap[g]);
    group = (cells == SLOTS && full_reads == 0) ? 1 : 0;
    if (group == 1) begin
      full_reads++;
      figure_window = full;
      span_first = 1.0e12;
      span_last  = 0.0;
      for (int g = 0; g < WINDOW_GATES; g++) begin
        int number = full * WINDOW_GATES + g;
        if (score.gates.exists(number)) begin
          if (score.gates[number].head_ns < span_first)
            span_first = score.gates[number].head_ns;
          if (score.gates[number].end_ns > span_last)
            span_last = score.gates[number].end_ns;
        end
      end
    end
    cells = 0;
    for (int g = 0; g < WINDOW_GATES; g++)
      for (int b = 0; b < BINS; b++)
        if (bitmap[g][b] && cells < cells_limit) begin
          cells++;
          for (int o = 0; o < 2; o++)
            for (int i = 0; i < 4; i++)
              ask(low, g, b, o, i, group);
        end

    free_bin = -1;
    for (int b = BINS - 1; b >= 0; b--)
      if (!bitmap[0][b])
        free_bin = b;
    if (free_bin >= 0)
      ask(low, 0, free_bin, 1, 2);
    ask(low, WINDOW_GATES, 3, 0, 1);
    ask(low, BITMAP_GATES - 1, 127, 1, 3);
    ask((low + 1) % 16, 1, 17, 0, 0);
    ask((low + 15) % 16, 2, 90, 1, 1);
  endfunction

  // ==========================================================================
  // Record deadline
  // ==========================================================================

  always @(posedge clk_out) begin
    if (judge && out_edge % 64 == 0) begin
      int top;
      top = NONE;
      foreach (score.gates[g])
        if (score.gates[g].window > top)
          top = score.gates[g].window;
      for (int w = top - 3; w <= top; w++)
        if (w >= 0 && score.overdue(w, $realtime)) begin
          error($sformatf("window %0d not announced after its gates ended", w));
          score.windows[w] = new(w);
          score.windows[w].last_edge = out_edge;
        end
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic real gate_ns(int p);
    return ing_period[p] * GATE_BEATS;
  endfunction

  // Reset pin changes stay clear of every clock edge
  function automatic real align(real at_ns);
    return $floor(at_ns / period_ns) * period_ns + 0.2 * period_ns;
  endfunction

  function automatic packet gate_packet(int p, int round, real start_ns = 0.0);
    packet pkt = new(PK_GATE, round * PARTS + p);
    pkt.start_ns = start_ns;
    return pkt;
  endfunction

  // Relabel adds to the header's gate number only, the samples stay those
  // of the original gate
  function automatic void stream(int p, int first, int last, real start_ns,
                                 int relabel = 0);
    for (int n = first; n <= last; n++) begin
      packet pkt = gate_packet(p, n, (n == first) ? start_ns : 0.0);
      pkt.header_gate = 24'(pkt.gate + relabel);
      plans[p].push_back(pkt);
    end
  endfunction

  function automatic packet config_packet(logic [15:0] scale, logic [21:0] floor,
                                          int payload = 1, real start_ns = 0.0);
    packet pkt = new(PK_CONFIG);
    pkt.scale    = scale;
    pkt.floor    = floor;
    pkt.payload  = payload;
    pkt.start_ns = start_ns;
    return pkt;
  endfunction

  // Amplitudes cycle through the list, count bins from first
  function automatic void mixed(int gate, int first, int count, int amplitudes [$]);
    for (int n = 0; n < count; n++)
      targets.add(gate, (first + 2 * n) % BINS, amplitudes[n % amplitudes.size()]);
  endfunction

  // Gate packet that ends after its header, or after a few samples
  function automatic packet short_packet(int p, int round, int samples,
                                         real start_ns = 0.0);
    packet pkt = gate_packet(p, round, start_ns);
    pkt.samples = samples;
    return pkt;
  endfunction

  // One request an output cycle for a cell, lanes and orientations in turn
  function automatic void sweep(int window, int gate, int bin, int count,
                                real not_before_ns);
    for (int n = 0; n < count; n++)
      ask(window, gate, bin, n % 2, (n / 2) % 4, 2, not_before_ns);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_ing_reset(int p, real length_ns);
    if (length_ns < min_reset_ns)
      length_ns = min_reset_ns;
    rst_ing_n[p] = 1'b0;
    reporter::now_ns = $realtime;
    score.reset_partition(p, $realtime, !rst_core_n);
    score.held[p] = 1;
    note($sformatf("rst_ing%0d_n asserted for %0.0f ns", p, length_ns));
    #(length_ns);
    rst_ing_n[p] = 1'b1;
    score.held[p]   = 0;
    score.disturbed_ns[p] = $realtime;
  endtask

  task automatic ing_reset(int p, real at_ns, real length_ns);
    fork
      begin
        #(align(at_ns) - $realtime);
        assert_ing_reset(p, length_ns);
      end
    join_none
  endtask

  // Reset between the last beat of a gate and the header after it, which
  // the engine then holds through the reset
  task automatic ing_reset_after(int p, int gate, real length_ns);
    fork
      begin
        real ended = -1.0;
        while (ended < 0.0) begin
          @(clk_core);
          if (score.gates.exists(gate))
            if (score.gates[gate].complete)
              ended = score.gates[gate].end_ns;
        end
        wait_until(ended + 0.3 * ing_period[p]);
        assert_ing_reset(p, length_ns);
      end
    join_none
  endtask

  task automatic core_reset(real at_ns, real length_ns);
    fork
      begin
        int edges_before;
        bit both [PARTS];
        if (length_ns < min_reset_ns)
          length_ns = min_reset_ns;
        #(align(at_ns) - $realtime);
        rst_core_n = 1'b0;
        reporter::now_ns = $realtime;
        for (int p = 0; p < PARTS; p++)
          both[p] = !rst_ing_n[p];
        retired = new score;
        score.reset_core($realtime, both);
        reset_edge    = out_edge;
        rec_count     = 0;
        rec_prior     = -1;
        gave_up       = 0;
        core_reset_ns = $realtime;
        edges_before  = out_edges_in_reset;
        note($sformatf("rst_core_n asserted for %0.0f ns", length_ns));
        #(length_ns);
        rst_core_n = 1'b1;
        for (int p = 0; p < PARTS; p++)
          score.disturbed_ns[p] = $realtime;
        if (out_edges_in_reset - edges_before < 2)
          error("clk_out stopped during core reset");
      end
    join_none
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_until(real at_ns);
    if (at_ns > $realtime)
      #(at_ns - $realtime);
  endtask

  task automatic wait_window(int window, real limit_ns);
    real limit_at = $realtime + limit_ns;
    while (!score.windows.exists(window) && $realtime < limit_at)
      @(posedge clk_core);
    if (!score.windows.exists(window))
      error($sformatf("window %0d never became readable", window));
  endtask

  task automatic wait_header(int gate, real limit_ns);
    real limit_at = $realtime + limit_ns;
    while (!score.gates.exists(gate) && $realtime < limit_at)
      @(posedge clk_core);
    if (!score.gates.exists(gate))
      error($sformatf("header of gate %0d never accepted", gate));
  endtask

  task automatic wait_ended(int gate, real limit_ns);
    real limit_at = $realtime + limit_ns;
    wait_header(gate, limit_ns);
    while (score.gates.exists(gate) && $realtime < limit_at)
      if (score.gates[gate].end_ns > 0.0)
        break;
      else
        @(posedge clk_core);
    if (!score.gates.exists(gate) || score.gates[gate].end_ns == 0.0)
      error($sformatf("gate %0d never ended", gate));
  endtask

  task automatic wait_reader(real limit_ns);
    real limit_at = $realtime + limit_ns;
    while ((req_queue.size() > 0 || pending.size() > 0) && $realtime < limit_at)
      @(posedge clk_core);
    if (req_queue.size() > 0 || pending.size() > 0)
      error($sformatf("reader still has %0d requests", req_queue.size() + pending.size()));
    repeat (4)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Configuration checks
  // ==========================================================================

  typedef struct packed {
    logic [15:0] scale;
    logic [21:0] floor;
  } setting_t;

  localparam setting_t RESET_SETTING = '{SCALE_RESET, FLOOR_RESET};

  // The records of a gate show its keep with one setting and differ from
  // its keep with each of the others
  function automatic void expect_setting(int window, int gate, setting_t used,
                                         setting_t others [$]);
    int           number = window * WINDOW_GATES + gate;
    logic [127:0] want;
    if (!score.windows.exists(window) || !score.gates.exists(number)) begin
      error($sformatf("gate %0d has no records to show its configuration", number));
      return;
    end
    want = score.gates[number].keep(used.scale, used.floor);
    if (score.windows[window].stored[gate] != want)
      error($sformatf("gate %0d stored %032h, scale %04h floor %0d keeps %032h",
                      number, score.windows[window].stored[gate], used.scale,
                      used.floor, want));
    foreach (others[i])
      if (score.gates[number].keep(others[i].scale, others[i].floor) == want)
        error($sformatf("bench: gate %0d keeps the same with scale %04h floor %0d",
                        number, others[i].scale, others[i].floor));
  endfunction

  function automatic void expect_empty(int window, int gate);
    if (!score.windows.exists(window))
      error($sformatf("window %0d sent no records", window));
    else if (score.windows[window].stored[gate] != '0 || score.windows[window].dropped[gate] != 0)
      error($sformatf("window %0d gate %0d stored %032h dropped %0d, expected empty", window,
                      gate, score.windows[window].stored[gate], score.windows[window].dropped[gate]));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Targets alternate between halves so a gate never trains on a target
  function automatic int half(int window);
    return (window % 2 == 1) ? 64 : 0;
  endfunction

  task automatic test_workload();
    real offset [PARTS] = '{0.0, 4.0, 8.0, 12.0};
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 2, t0 + offset[p] * period_ns);
      for (int w = 0; w <= 2; w++)
        targets.cluster(w * PARTS + p, half(w), 32, 4000);
    end
    measure_ingest = 1;
    wait_window(1, 3.0 * gate_ns(0));
    cells_limit = 8;
    wait_window(2, 2.0 * gate_ns(0));
    measure_ingest = 0;
    wait_reader(4000.0 * period_ns);
    if (figure_window != 1 || burst_count != 1024)
      error($sformatf("full read of window 1 not made (%0d requests)", burst_count));
  endtask

  task automatic test_skew();
    real   offset [PARTS] = '{0.0, 200.0, 400.0, 600.0};
    packet pkt;
    int    amplitudes [$] = '{3400, 5500, 11000};

    // Port 0 idles after its first gate so the configuration meets the
    // header of port 1 at the top, and E is 2 or 3
    plans[0].push_back(gate_packet(0, 0, t0));
    plans[0].push_back(config_packet(16'h0800, 22'd4096, 2,
                                     t0 + gate_ns(0) + 196.0 * period_ns));
    stream(0, 1, 2, 0.0);

    // Port 1 sends a packet of an unknown type between gates
    stream(1, 0, 1, t0 + offset[1] * period_ns);
    pkt = new(PK_OTHER);
    pkt.payload = 3;
    plans[1].push_back(pkt);
    stream(1, 2, 2, 0.0);

    // Port 2 ends its first gate early, then sends a header of another
    // partition
    pkt = gate_packet(2, 0, t0 + offset[2] * period_ns);
    pkt.samples = 300;
    plans[2].push_back(pkt);
    stream(2, 1, 1, t0 + offset[2] * period_ns + gate_ns(2));
    pkt = new(PK_GATE, 13);
    pkt.samples = 5;
    plans[2].push_back(pkt);
    stream(2, 2, 2, 0.0);

    // Port 3 sends extra beats after a gate, and a configuration it must drop
    stream(3, 0, 0, t0 + offset[3] * period_ns);
    pkt = gate_packet(3, 1);
    pkt.extra = 3;
    plans[3].push_back(pkt);
    plans[3].push_back(config_packet(16'h0010, 22'd100, 1));
    stream(3, 2, 2, 0.0);

    for (int p = 0; p < PARTS; p++)
      for (int w = 0; w <= 2; w++)
        mixed(w * PARTS + p, half(w), 12, amplitudes);

    for (int w = 0; w <= 1; w++)
      wait_window(w, 3.0 * gate_ns(0));
    cells_limit = 12;
    wait_window(2, 2.0 * gate_ns(0));
    wait_reader(4000.0 * period_ns);
  endtask

  task automatic test_spread();
    real offset [PARTS];
    real reclaim;
    offset[0] = 0.0;
    offset[1] = real'(SPREAD_MAX_NS);
    offset[2] = real'(SPREAD_MAX_NS) / 3.0;
    offset[3] = 2.0 * real'(SPREAD_MAX_NS) / 3.0;
    stream(0, 0, 3, t0);
    for (int p = 1; p < PARTS; p++)
      stream(p, 0, 2, t0 + offset[p] * period_ns);
    for (int p = 0; p < PARTS; p++) begin
      targets.cluster(PARTS + p, 64, 32, 4000);
      targets.cluster(2 * PARTS + p, 0, 32, 4000);
    end

    wait_window(1, 4.0 * gate_ns(0));
    wait_reader(3000.0 * period_ns);
    if (!score.windows.exists(1))
      error("window 1 was not read");
    else if (score.windows[1].open_kept != 1024)
      error($sformatf("full read of window 1 made %0d open kept responses",
                      score.windows[1].open_kept));

    // Requests after the reclaim by the first header of window 3
    reclaim = t0 + 3.0 * gate_ns(0);
    wait_until(reclaim + 300.0 * period_ns);
    auto_read = 0;
    for (int n = 0; n < 4; n++)
      ask(1, n, 64 + n, n % 2, n);
    wait_reader(200.0 * period_ns);
  endtask

  task automatic test_reset_ing();
    real offset [PARTS] = '{0.0, 300.0, 350.0, 400.0};
    real start [PARTS];
    real window2;
    int  amplitudes [$] = '{3400, 5500};

    for (int p = 0; p < PARTS; p++)
      start[p] = t0 + offset[p] * period_ns;

    // Configuration with window 0 at the top only, so E = 2
    plans[0].push_back(gate_packet(0, 0, start[0]));
    plans[0].push_back(config_packet(16'h0400, 22'd4096));
    stream(0, 1, 2, 0.0);
    stream(1, 0, 2, start[1]);
    stream(2, 0, 2, start[2]);

    // Port 3 is held in reset for all of window 1 and comes back late
    window2 = start[3] + 2.0 * gate_ns(3) + 400.0 * period_ns;
    stream(3, 0, 0, start[3]);
    plans[3].push_back(gate_packet(3, 2, window2));

    for (int p = 0; p < PARTS; p++) begin
      mixed(PARTS + p, 64, 10, amplitudes);
      mixed(2 * PARTS + p, 0, 10, amplitudes);
    end

    // Port 0 inside a gate, port 1 just before a header, port 3 for longer
    // than a gate
    ing_reset(0, start[0] + gate_ns(0) + 1500.0 * period_ns, 40.0 * period_ns);
    ing_reset_after(1, 1, 40.0 * period_ns);
    ing_reset(3, start[3] + gate_ns(3) + 300.0 * period_ns,
              gate_ns(3) - 50.0 * period_ns);

    for (int w = 0; w <= 1; w++)
      wait_window(w, 3.0 * gate_ns(0));
    cells_limit = 16;
    wait_window(2, 2.0 * gate_ns(0));
    wait_reader(4000.0 * period_ns);
  endtask

  task automatic test_reset_core();
    real offset [PARTS] = '{0.0, 300.0, 310.0, 320.0};
    real reset_at;
    int  amplitudes [$] = '{3400, 5500};
    int  levels [$] = '{3400, 6000, 11000, 16000};
    setting_t a_setting = '{16'h0800, 22'd4096};
    setting_t b_setting = '{16'h0C00, 22'd4096};
    setting_t c_setting = '{16'h02AB, 22'd400000};
    int  high;
    int  base;
    real start;
    packet pkt;

    // Ports 1 to 3 pause after window 0 so that it becomes readable while
    // port 0 has already started window 1
    plans[0].push_back(gate_packet(0, 0, t0));
    plans[0].push_back(config_packet(16'h0400, 22'd4096));
    stream(0, 1, 2, 0.0);
    reset_at = t0 + gate_ns(0) + 600.0 * period_ns;
    for (int p = 1; p < PARTS; p++) begin
      stream(p, 0, 0, t0 + offset[p] * period_ns);
      stream(p, 1, 2, reset_at + 10.0 * period_ns);
    end

    for (int p = 0; p < PARTS; p++) begin
      mixed(PARTS + p, 64, 10, amplitudes);
      mixed(2 * PARTS + p, 0, 10, amplitudes);
    end

    // Requests to window 0 before, during and after the reset
    for (int n = 0; n < 96; n++)
      ask(0, n % WINDOW_GATES, n, n % 2, n % 4, 0, reset_at - 100.0 * period_ns);

    // Port 0 also has its ingest reset inside the core reset
    core_reset(reset_at, 30.0 * period_ns);
    ing_reset(0, reset_at + 6.0 * period_ns, 12.0 * period_ns);

    wait_window(0, 3.0 * gate_ns(0));
    wait_until(reset_at + 40.0 * period_ns);
    cells_limit = 16;
    wait_window(2, 3.0 * gate_ns(0));
    wait_reader(4000.0 * period_ns);

    // High windows. Headers carry gate 12,000,000 and up, so window
    // 3,000,000 lies in the upper half of the 22-bit window range. A first
    // core reset clears the low windows, and the engines then keep running
    // through a second one.
    high = 12000000;
    base = high / WINDOW_GATES;
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    start = $realtime + 300.0 * period_ns;
    wait_until(start);
    targets = new;
    pkt = gate_packet(0, 0, start);
    pkt.header_gate = 24'(high);
    plans[0].push_back(pkt);
    for (int p = 1; p < PARTS; p++) begin
      stream(p, 0, 3, start + 800.0 * period_ns, high);
      pkt = short_packet(p, 4, 4 + p);
      pkt.header_gate = 24'(pkt.gate + high);
      plans[p].push_back(pkt);
    end
    for (int p = 0; p < PARTS; p++) begin
      mixed(2 * PARTS + p, 0, 12, levels);
      mixed(3 * PARTS + p, 64, 12, levels);
    end

    // Port 0 has ended its gate when the pin falls and sends A first, while
    // ports 1 to 3 still discard the rest of theirs. A reaches the top
    // before any header, so it holds from window base + 1, whose gates keep
    // nothing, without waiting for the window number to wrap.
    reset_at = start + gate_ns(0) + 100.0 * period_ns;
    core_reset(reset_at, 30.0 * period_ns);
    plans[0].push_back(config_packet(a_setting.scale, a_setting.floor, 1,
                                     reset_at + 50.0 * period_ns));
    stream(0, 1, 2, 0.0, high);
    cells_limit = 8;
    wait_window(base + 1, 4.0 * gate_ns(0));
    wait_window(base + 2, 2.0 * gate_ns(0));
    for (int g = 0; g < WINDOW_GATES; g++)
      expect_setting(base + 2, g, a_setting, '{RESET_SETTING});

    // Port 0 skips window base + 3 and ends its gate of base + 4 at the
    // header, after ports 1 to 3 have ended theirs early. Both windows then
    // become readable within a few cycles, the older first.
    wait_ended(high + 4 * PARTS + 3, 2.0 * gate_ns(0));
    pkt = short_packet(0, 4, 0);
    pkt.header_gate = 24'(pkt.gate + high);
    plans[0].push_back(pkt);
    wait_window(base + 4, 2000.0 * period_ns);
    wait_reader(2000.0 * period_ns);
    expect_empty(base + 3, 0);
    for (int g = 1; g < WINDOW_GATES; g++)
      expect_setting(base + 3, g, a_setting, '{RESET_SETTING});
    expect_order(base + 3, base + 4);

    // Ports 1 to 3 end their gates of base + 5 and base + 6 early while
    // port 0 sends none. The ingest reset of port 0 then delivers its
    // missing gates of both windows in the same cycle.
    for (int p = 1; p < PARTS; p++)
      for (int n = 5; n <= 6; n++) begin
        pkt = short_packet(p, n, 3 * p);
        pkt.header_gate = 24'(pkt.gate + high);
        plans[p].push_back(pkt);
      end
    wait_ended(high + 6 * PARTS + 3, 1000.0 * period_ns);
    ing_reset(0, $realtime + 100.0 * period_ns, 40.0 * period_ns);
    wait_window(base + 6, 1000.0 * period_ns);
    wait_reader(1000.0 * period_ns);
    expect_order(base + 5, base + 6);

    // Second and third configuration. B follows the gate of window base + 7
    // on port 0 while ports 1 to 3 are still in theirs, so it is stamped
    // E = base + 9. Ports 1 to 3 skip to base + 9, and port 0 follows with
    // base + 8 and an empty gate of base + 9, which makes B active. C comes
    // after that and is stamped E = base + 11.
    start = $realtime + 200.0 * period_ns;
    pkt = gate_packet(0, 7, start);
    pkt.header_gate = 24'(pkt.gate + high);
    plans[0].push_back(pkt);
    plans[0].push_back(config_packet(b_setting.scale, b_setting.floor, 1));
    stream(0, 8, 8, start + gate_ns(0) + 200.0 * period_ns, high);
    pkt = short_packet(0, 9, 0);
    pkt.header_gate = 24'(pkt.gate + high);
    plans[0].push_back(pkt);
    plans[0].push_back(config_packet(c_setting.scale, c_setting.floor, 1,
                                     start + 2.0 * gate_ns(0) + 500.0 * period_ns));
    pkt = short_packet(0, 11, 0, start + 2.0 * gate_ns(0) + 800.0 * period_ns);
    pkt.header_gate = 24'(pkt.gate + high);
    plans[0].push_back(pkt);
    for (int p = 1; p < PARTS; p++) begin
      stream(p, 7, 7, start + 400.0 * period_ns, high);
      stream(p, 9, 9, 0.0, high);
      stream(p, 11, 11, start + 2.0 * gate_ns(0) + 800.0 * period_ns, high);
      mixed(9 * PARTS + p, 64, 12, levels);
      mixed(11 * PARTS + p, 0, 12, levels);
    end
    mixed(8 * PARTS, 0, 12, levels);

    wait_window(base + 8, 3.0 * gate_ns(0));
    wait_window(base + 9, 1000.0 * period_ns);
    wait_window(base + 11, 2.0 * gate_ns(0));
    wait_reader(2000.0 * period_ns);
    expect_setting(base + 8, 0, a_setting, '{RESET_SETTING, b_setting, c_setting});
    for (int g = 1; g < WINDOW_GATES; g++) begin
      expect_setting(base + 9, g, b_setting, '{RESET_SETTING, a_setting, c_setting});
      expect_setting(base + 11, g, c_setting, '{RESET_SETTING, a_setting, b_setting});
    end
    if (score.configs.size() != 3)
      error($sformatf("bench: %0d configurations seen since the core reset, three sent",
                      score.configs.size()));
    else if (score.configs[1].e_lo != base + 9 || score.configs[1].e_hi != base + 9
             || score.configs[2].e_lo != base + 11 || score.configs[2].e_hi != base + 11)
      error("bench: B and C were not stamped for windows base + 9 and base + 11 alone");
  endtask

  // Both windows became readable close together, so the older one's
  // records come first and the newer one's follow them
  function automatic void expect_order(int older, int newer);
    int apart;
    if (!score.windows.exists(older) || !score.windows.exists(newer))
      return;
    apart = score.windows[newer].last_edge - score.windows[older].last_edge;
    if (apart < WINDOW_GATES)
      error($sformatf("records of window %0d ended %0d output cycles after those of window %0d",
                      newer, apart, older));
    else if (apart > 64)
      error($sformatf("bench: windows %0d and %0d did not become readable together", older, newer));
  endfunction

  task automatic test_config();
    real offset [PARTS] = '{0.0, 200.0, 400.0, 600.0};
    int  amplitudes [$] = '{3400, 6000, 11000};
    int  levels [$] = '{3400, 6000, 11000, 16000};
    setting_t d_setting = '{16'h0800, 22'd4096};
    int  shift;
    int  wrap;
    real start;
    packet pkt;

    // A is pending from window 2. B and C arrive while A is pending, C
    // replaces the held B and is stamped when A becomes active.
    plans[0].push_back(gate_packet(0, 0, t0));
    plans[0].push_back(config_packet(16'h0800, 22'd4096));
    plans[0].push_back(gate_packet(0, 1));
    plans[0].push_back(config_packet(16'h0C00, 22'd4096, 2));
    plans[0].push_back(config_packet(16'h02AB, 22'd400000, 3));
    stream(0, 2, 4, 0.0);
    for (int p = 1; p < PARTS; p++)
      stream(p, 0, 4, t0 + offset[p] * period_ns);

    for (int p = 0; p < PARTS; p++)
      for (int w = 0; w <= 4; w++)
        mixed(w * PARTS + p, half(w), 12, amplitudes);

    for (int w = 0; w <= 3; w++)
      wait_window(w, 3.0 * gate_ns(0));
    cells_limit = 12;
    wait_window(4, 2.0 * gate_ns(0));
    wait_reader(4000.0 * period_ns);

    // Window number wrap. After a core reset the headers start at gate
    // 2^24 - 16, which is window wrap - 4 with wrap = 2^22, and run on to
    // window wrap + 1, sent as window 1. Rounds 0 and 1 are empty gates.
    shift = (1 << GATE_BITS) - 4 * WINDOW_GATES;
    wrap  = 1 << (GATE_BITS - $clog2(WINDOW_GATES));
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    start = $realtime + 300.0 * period_ns;
    wait_until(start);
    targets = new;
    cells_limit = 8;
    for (int p = 0; p < PARTS; p++)
      for (int n = 0; n <= 1; n++) begin
        pkt = short_packet(p, n, 7 * p + n, (n == 0) ? start + 10.0 * p * period_ns : 0.0);
        pkt.header_gate = 24'(pkt.gate + shift);
        plans[p].push_back(pkt);
      end

    // D follows the gate of window wrap - 2 on port 0, while ports 1 to 3
    // are still in theirs, so it is stamped E = wrap, sent as window 0.
    // Port 0 waits before its next header so that D is stamped without it.
    start = start + 200.0 * period_ns;
    pkt = gate_packet(0, 2, start);
    pkt.header_gate = 24'(pkt.gate + shift);
    plans[0].push_back(pkt);
    plans[0].push_back(config_packet(d_setting.scale, d_setting.floor, 1));
    stream(0, 3, 3, start + gate_ns(0) + 150.0 * period_ns, shift);
    stream(0, 4, 4, 0.0, shift);
    for (int p = 1; p < PARTS; p++)
      stream(p, 2, 4, start + 400.0 * period_ns, shift);
    for (int p = 0; p < PARTS; p++) begin
      pkt = short_packet(p, 5, 0);
      pkt.header_gate = 24'(pkt.gate + shift);
      plans[p].push_back(pkt);
      mixed(3 * PARTS + p, 64, 12, levels);
      mixed(4 * PARTS + p, 0, 12, levels);
    end

    wait_window(wrap - 1, 3.0 * gate_ns(0));
    wait_window(wrap, 2.0 * gate_ns(0));
    wait_window(wrap + 1, 1000.0 * period_ns);
    wait_reader(2000.0 * period_ns);
    if (score.configs.size() != 1 || score.configs[0].e_lo != wrap || score.configs[0].e_hi != wrap)
      error("bench: D was not stamped for window 0 after the wrap alone");
    for (int g = 0; g < WINDOW_GATES; g++) begin
      expect_setting(wrap - 1, g, RESET_SETTING, '{d_setting});
      expect_setting(wrap, g, d_setting, '{RESET_SETTING});
    end
    expect_gathered(wrap - 1);
    expect_gathered(wrap);

    // Window wrap - 1 was reclaimed by window 1, window 0 stays readable
    auto_read = 0;
    for (int n = 0; n < 4; n++) begin
      ask((wrap - 1) % 16, n, 64 + 2 * n, n % 2, n);
      ask(wrap % 16, n, 2 * n, n % 2, 3 - n);
    end
    wait_reader(200.0 * period_ns);
  endtask

  // Every stored cell up to the read limit was read in all eight subarrays
  function automatic void expect_gathered(int window);
    int cells = 0;
    if (!score.windows.exists(window))
      return;
    for (int g = 0; g < WINDOW_GATES; g++)
      cells += $countones(score.windows[window].stored[g]);
    if (cells > cells_limit)
      cells = cells_limit;
    if (cells == 0)
      error($sformatf("bench: window %0d stored no cell to read", window));
    else if (score.windows[window].open_kept != 8 * cells)
      error($sformatf("window %0d gave %0d open kept responses of %0d",
                      window, score.windows[window].open_kept, 8 * cells));
  endfunction

  task automatic test_dense();
    real offset [PARTS] = '{60.0, 40.0, 20.0, 0.0};
    int  window2 [PARTS] = '{33, 29, 29, 29};
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 2, t0 + offset[p] * period_ns);
      if (p % 2 == 1)
        foreach (plans[p][n])
          plans[p][n].gap_every = 36 * p + 25;
      targets.cluster(PARTS + p, 64, (p == 0) ? 40 : 5, 4000);
      targets.cluster(2 * PARTS + p, 0, window2[p], 4000);
    end
    for (int w = 0; w <= 2; w++)
      wait_window(w, 3.0 * gate_ns(0));
    wait_reader(4000.0 * period_ns);
    collisions();
  endtask

  // Bank collisions. After a core reset the configuration (scale 0, floor
  // 150,000) keeps exactly the bins with a target once a partition has
  // trained. The four ports start in the same ingest cycle and hold valid
  // high for three gates, so the write crossbar sees four equal word
  // streams that meet on one bank at every word. Window 1 stores bins 96 to
  // 127 of each gate, so the end records follow words that wait for their
  // banks. Window 2 keeps every bin and fills its pool at bin 31, so the
  // gate boundary meets collisions on both sides.
  task automatic collisions();
    real start;
    real span;
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    start = $realtime + 300.0 * period_ns;
    wait_until(start);
    targets = new;
    cells_limit = SLOTS;
    plans[0].push_back(config_packet(16'h0000, 22'd150000, 1, start));
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 2, start + 300.0 * period_ns);
      targets.cluster(PARTS + p, 96, 32, 4000);
      targets.cluster(2 * PARTS + p, 0, BINS, 4000);
    end

    for (int p = 0; p < PARTS; p++)
      wait_header(p, 600.0 * period_ns);
    full_rate = 1;
    wait_window(1, 3.0 * gate_ns(0));
    wait_window(2, 2.0 * gate_ns(0));
    full_rate = 0;
    wait_reader(4000.0 * period_ns);

    // Every port took a beat in every ingest cycle of the three gates, and
    // the ports took their headers together
    for (int p = 0; p < PARTS; p++) begin
      bit sent = 1;
      for (int r = 0; r <= 2; r++)
        sent &= score.gates.exists(r * PARTS + p) && score.gates.exists(r * PARTS);
      if (!sent) begin
        error($sformatf("ing%0d did not send its three gates", p));
        continue;
      end
      span = score.gates[2 * PARTS + p].end_ns - score.gates[p].head_ns;
      if (span > (3.0 * GATE_BEATS - 1.0) * ing_period[p] + 0.001)
        error($sformatf("ing%0d took %0.0f ns for three gates at full rate", p, span));
      for (int r = 0; r <= 2; r++)
        if (score.gates[r * PARTS + p].head_ns != score.gates[r * PARTS].head_ns)
          error($sformatf("bench: header of gate %0d not aligned with port 0", r * PARTS + p));
    end
    if (score.configs.size() != 1 || !score.configs[0].direct)
      error("bench: collision configuration did not reach the top before the headers");
    expect_gathered(1);
    expect_gathered(2);
  endtask

  task automatic test_late_reader();
    real          offset [PARTS] = '{0.0, 50.0, 100.0, 150.0};
    real          reclaim;
    logic [127:0] bitmap [BITMAP_GATES];
    request       req;
    int           count;

    auto_read = 0;
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 3, t0 + offset[p] * period_ns);
      targets.cluster(PARTS + p, 64, 32, 4000);
      targets.cluster(2 * PARTS + p, 0, 32, 4000);
    end

    // Window 1 while it fills, window 2 before it starts, window 0 readable
    wait_until(t0 + gate_ns(0) + 1000.0 * period_ns);
    for (int n = 0; n < 4; n++) begin
      ask(1, n, 64 + n, 0, n);
      ask(2, n, n, 1, n);
      ask(0, n, 100 + n, 0, 0);
    end

    wait_window(1, 3.0 * gate_ns(0));
    for (int g = 0; g < BITMAP_GATES; g++)
      bitmap[g] = score.windows[1].stored[g];

    // Read window 1 from 1,000 ns before its set is reclaimed, with
    // requests for window 2 and window 3 mixed in
    reclaim = t0 + 3.0 * gate_ns(0);
    count = 0;
    for (int g = 0; g < WINDOW_GATES; g++)
      for (int b = 0; b < BINS; b++)
        if (bitmap[g][b])
          for (int o = 0; o < 2; o++)
            for (int i = 0; i < 4; i++) begin
              ask(1, g, b, o, i, 0, reclaim - 1000.0 * period_ns);
              count++;
              if (count % 64 == 0) begin
                ask(2, g, b ^ 64, o, i);
                ask(3, g, b, o, i);
              end
            end

    wait_window(2, 2.0 * gate_ns(0));
    wait_reader(4000.0 * period_ns);

    // Window 0 was reclaimed by window 2, window 2 is readable
    for (int n = 0; n < 4; n++) begin
      ask(0, n, 5, 0, 0);
      ask(2, n, n, n % 2, 3 - n);
    end
    wait_reader(200.0 * period_ns);
  endtask

  // --------------------------------------------------------------------------
  // Counterexamples of the protocol models
  // --------------------------------------------------------------------------

  // Late open, open gates at reclaim and a repeated gate, moved up by two
  // windows where a gate needs training first
  task automatic test_handoff();
    real start;
    real ended;
    real reset_at;
    int  count;

    // Late open. Partitions 0 and 3 are in reset, partitions 1 and 2 train
    // in window 0. Partition 1 jumps to window 3 and partition 0 to window 5,
    // then partition 2 sends gate 10, so set 0 is reclaimed for window 2
    // while neither has a gate to send there.
    start = t0 + gate_ns(0);
    ing_reset(0, t0 - 100.0 * period_ns, gate_ns(0) + 200.0 * period_ns);
    ing_reset(3, t0 - 100.0 * period_ns, 2.0 * gate_ns(0) + 1000.0 * period_ns);
    plans[1].push_back(gate_packet(1, 0, t0));
    plans[1].push_back(gate_packet(1, 3));
    plans[1].push_back(gate_packet(1, 5));
    plans[2].push_back(gate_packet(2, 0, t0 + 20.0 * period_ns));
    plans[2].push_back(gate_packet(2, 2, start + 700.0 * period_ns));
    plans[2].push_back(gate_packet(2, 5));

    // Keep open. Gate 13 has kept cells all through when partition 0's
    // header of gate 20 reclaims set 1, and they would overfill window 5 if
    // any were stored after the reclaim.
    plans[0].push_back(gate_packet(0, 5, start + 400.0 * period_ns));
    plans[3].push_back(gate_packet(3, 5, start + gate_ns(0) + 1000.0 * period_ns));
    targets.cluster(13, 0, 64, 4000, 2);
    targets.cluster(10, 96, 8, 4000, 2);
    targets.cluster(21, 64, 40, 16000);
    targets.cluster(22, 0, 40, 4000);

    wait_window(0, 2.0 * gate_ns(0));
    cells_limit = 8;
    wait_ended(10, 3.0 * gate_ns(0));
    ended = score.gates.exists(10) ? score.gates[10].end_ns : $realtime;
    wait_window(2, score.record_ns);
    if (score.windows.exists(2)) begin
      note($sformatf("window 2 readable %0.0f ns after the end of gate 10",
                     score.windows[2].announced_ns - ended));
      for (int g = 0; g < WINDOW_GATES; g++)
        if (g != 2)
          expect_empty(2, g);
      if (score.windows[2].stored[2] == '0)
        error("window 2 stored no cell of gate 10");
    end
    for (int n = 0; n < 4; n++) begin
      ask(2, 1, 96 + 2 * n, n % 2, n);
      ask(2, 2, 96 + 2 * n, n % 2, n);
    end
    wait_reader(2000.0 * period_ns);

    cells_limit = SLOTS;
    wait_window(5, 2.0 * gate_ns(0));
    if (score.windows.exists(3))
      error("window 3 became readable after its set was reclaimed");
    for (int n = 0; n < 4; n++)
      ask(3, 1, 2 * n, 0, n);
    wait_reader(4000.0 * period_ns);
    if (score.windows.exists(5) && score.windows[5].open_kept != 80 * 8)
      error($sformatf("window 5 gave %0d open kept responses of %0d",
                      score.windows[5].open_kept, 80 * 8));

    // Repeated gate. Partition 1 alone sends the header of gate 29 and its
    // first kept cells, and is reset, so window 7 becomes readable with the
    // gate empty. It then sends gate 29 twice in full, the second time with
    // kept cells, and both must be discarded.
    cells_limit = 8;
    start = $realtime + 200.0 * period_ns;
    ing_reset(0, start - 100.0 * period_ns, 1.0e6);
    ing_reset(2, start - 100.0 * period_ns, 1.0e6);
    ing_reset(3, start - 100.0 * period_ns, 1.0e6);
    targets.cluster(29, 0, 3, 6000, 2);
    plans[1].push_back(short_packet(1, 7, 200, start));
    plans[1].push_back(gate_packet(1, 7));
    plans[1].push_back(gate_packet(1, 7));
    wait_header(29, 1000.0 * period_ns);
    reset_at = $realtime + 300.0 * period_ns;
    ing_reset(1, reset_at, 100.0 * period_ns);
    wait_window(7, 2000.0 * period_ns);
    expect_empty(7, 1);
    wait_reader(2000.0 * period_ns);

    wait_until(reset_at + 2.0 * gate_ns(1) + 1000.0 * period_ns);
    if (!score.gates.exists(29) || !score.gates[29].complete)
      error("gate 29 was not repeated in full");
    else if (score.gates[29].keep(SCALE_RESET, FLOOR_RESET) == '0)
      error("bench: repeated gate 29 keeps no cell");
    count = 0;
    for (int b = 0; b < 6; b++)
      for (int o = 0; o < 2; o++) begin
        ask(7, 1, b, o, count % 4);
        count++;
      end
    wait_reader(1000.0 * period_ns);
  endtask

  // Configuration before any header, a reclaim and two reclaims during a
  // request's flight, then a held configuration after a core reset
  task automatic test_reclaim();
    setting_t a_setting = '{16'h0800, 22'd4096};
    setting_t b_setting = '{16'h0C00, 22'd4096};
    setting_t c_setting = '{16'h02AB, 22'd400000};
    int       amplitudes [$] = '{3400, 11000};
    int       levels [$] = '{3400, 6000, 11000, 16000};
    real      trigger;
    real      start;

    // Configuration A before any header is active at once, so windows 1
    // and 2 use it. Bin 5 of gates 4 and 8 is the first cell of its window.
    plans[0].push_back(config_packet(a_setting.scale, a_setting.floor, 1, t0));
    stream(0, 0, 2, 0.0);
    for (int p = 1; p < PARTS; p++)
      stream(p, 0, 2, t0 + 20.0 * p * period_ns);
    targets.add(4, 5, 16000);
    targets.add(8, 5, 16000);
    mixed(4, 20, 12, amplitudes);
    mixed(5, 20, 12, amplitudes);
    mixed(8, 64, 12, amplitudes);
    mixed(9, 64, 12, amplitudes);

    cells_limit = 4;
    wait_window(1, 3.0 * gate_ns(0));
    wait_window(2, 2.0 * gate_ns(0));
    expect_setting(1, 0, a_setting, '{RESET_SETTING});
    expect_setting(1, 1, a_setting, '{RESET_SETTING});
    expect_setting(2, 0, a_setting, '{RESET_SETTING});
    expect_setting(2, 1, a_setting, '{RESET_SETTING});
    if (score.windows.exists(1) && !score.windows[1].stored[0][5])
      error("bin 5 of gate 4 not stored");
    if (score.windows.exists(2) && !score.windows[2].stored[0][5])
      error("bin 5 of gate 8 not stored");

    // Reclaim. Requests for bin 5 of gate 4 run from 300 ns before to
    // 300 ns after the header of gate 12, which keeps bin 5 again.
    trigger = t0 + 3.0 * gate_ns(0) + 600.0 * period_ns;
    targets.add(12, 5, 16000);
    plans[0].push_back(short_packet(0, 3, 120, trigger));
    for (int p = 1; p < PARTS; p++)
      plans[p].push_back(short_packet(p, 3, 0, trigger + 100.0 * period_ns));
    sweep_open   = 0;
    sweep_closed = 0;
    sweep(1, 0, 5, 300, trigger - 300.0 * period_ns);
    wait_reader(2000.0 * period_ns);
    note($sformatf("reclaim of window 1: %0d open and %0d closed responses", sweep_open, sweep_closed));
    if (sweep_open == 0 || sweep_closed == 0)
      error("requests for window 1 did not straddle its reclaim");

    // Two reclaims. Set 0 goes from window 2 to window 4 and then window 6,
    // which becomes readable, within the flight of some request.
    trigger = $realtime + 600.0 * period_ns;
    plans[0].push_back(short_packet(0, 4, 0, trigger));
    plans[0].push_back(short_packet(0, 6, 0));
    for (int p = 1; p < PARTS; p++)
      plans[p].push_back(short_packet(p, 6, 0, trigger + ing_period[p]));
    sweep_open   = 0;
    sweep_closed = 0;
    sweep(2, 0, 5, 300, trigger - 300.0 * period_ns);
    wait_reader(2000.0 * period_ns);
    note($sformatf("two reclaims of set 0: %0d open and %0d closed responses", sweep_open, sweep_closed));
    if (sweep_open == 0 || sweep_closed == 0)
      error("requests for window 2 did not straddle its reclaims");
    if (!score.windows.exists(6))
      error("window 6 did not become readable within the flight");

    // Held configuration. Partitions 2 and 3 stay in reset. A follows the
    // header of gate 5 and is stamped E = 3, B is held, C replaces B after
    // gate 13 and is stamped E = 5 when gate 12 makes A active.
    start = $realtime + 200.0 * period_ns;
    ing_reset(2, start - 100.0 * period_ns, 1.0e6);
    ing_reset(3, start - 100.0 * period_ns, 1.0e6);
    core_reset(start, 30.0 * period_ns);
    start = start + 300.0 * period_ns;
    wait_until(start);
    targets = new;
    plans[1].push_back(gate_packet(1, 1, start));
    for (int n = 2; n <= 5; n++)
      plans[1].push_back(gate_packet(1, n));
    plans[0].push_back(config_packet(a_setting.scale, a_setting.floor, 1, start + 400.0 * period_ns));
    plans[0].push_back(config_packet(b_setting.scale, b_setting.floor, 1));
    plans[0].push_back(gate_packet(0, 2, start + gate_ns(1) + 100.0 * period_ns));
    plans[0].push_back(config_packet(c_setting.scale, c_setting.floor, 1,
                                     start + 2.0 * gate_ns(1) + 400.0 * period_ns));
    plans[0].push_back(gate_packet(0, 3, start + 2.0 * gate_ns(1) + 700.0 * period_ns));
    plans[0].push_back(gate_packet(0, 4));
    plans[0].push_back(gate_packet(0, 5));
    mixed(9, 0, 12, levels);
    mixed(13, 64, 12, levels);
    mixed(17, 0, 12, levels);
    mixed(21, 64, 12, levels);
    mixed(12, 0, 12, levels);
    mixed(16, 64, 12, levels);
    mixed(20, 0, 12, levels);

    cells_limit = 4;
    for (int w = 2; w <= 5; w++)
      wait_window(w, 3.0 * gate_ns(0));
    wait_reader(2000.0 * period_ns);
    expect_setting(2, 1, RESET_SETTING, '{a_setting, b_setting, c_setting});
    for (int w = 3; w <= 4; w++)
      for (int g = 0; g < 2; g++)
        expect_setting(w, g, a_setting, '{RESET_SETTING, b_setting, c_setting});
    for (int g = 0; g < 2; g++)
      expect_setting(5, g, c_setting, '{RESET_SETTING, a_setting, b_setting});
  endtask

  // --------------------------------------------------------------------------
  // Case files shared with the reference model
  // --------------------------------------------------------------------------

  localparam logic [63:0] UNREAD = 64'hDEAD_0000_BEEF_0000;

  logic [63:0]  case_targets  [4096];
  logic [39:0]  case_config   [4];
  logic [151:0] case_expected [4096];

  // Packets that every port must discard between two gates without losing
  // its training. Port 0 gets no configuration, which it would accept.
  function automatic void filler(int p, int round, int shown);
    packet pkt;
    case ((round + p) % 4)
      0: begin
        pkt = new(PK_OTHER);
        pkt.payload = 0;
      end
      1: begin
        pkt = new(PK_GATE, shown + 1);
        pkt.samples = 0;
      end
      2: begin
        if (p == 0) begin
          pkt = new(PK_GATE, shown + 2);
          pkt.samples = 0;
        end else begin
          pkt = config_packet(16'h0010, 22'd100, 2);
        end
      end
      default: begin
        pkt = new(PK_GATE, shown + 3);
        pkt.samples = 20;
      end
    endcase
    plans[p].push_back(pkt);
  endfunction

  task automatic test_vectors();
    string names [$];
    if (case_dir != "") begin
      run_case(case_dir);
    end else if ($test$plusargs("case=")) begin
      run_case({"tests/cases/", case_name});
    end else begin
      names = '{"detect_basic", "threshold_edge"};
      foreach (names[n]) begin
        if (n > 0) begin
          // Training, configuration and windows start afresh
          core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
          wait_until($realtime + 200.0 * period_ns);
        end
        run_case({"tests/cases/", names[n]});
      end
    end
  endtask

  task automatic run_case(string dir);
    int          count;
    int          gates_seen;
    int          last_gate;
    int          windows [$];
    logic [15:0] scale;
    logic [21:0] floor;
    int          first_gate [PARTS];
    int          last_round [PARTS];
    int          found;
    int          shift;
    real         start;

    // Lines that the files leave unread keep a marker
    foreach (case_targets[i])
      case_targets[i] = UNREAD;
    foreach (case_expected[i])
      case_expected[i] = '1;
    case_config[0] = '1;
    $readmemh({dir, "/targets.hex"}, case_targets);
    $readmemh({dir, "/config.hex"}, case_config);
    $readmemh({dir, "/expected.hex"}, case_expected);

    // Targets end with a line of all ones
    targets = new;
    count = 0;
    while (count < 4096 && case_targets[count] != '1 && case_targets[count] != UNREAD) begin
      targets.add(int'(case_targets[count][63:40]), int'(case_targets[count][39:32]),
                  int'(case_targets[count][31:16]), int'(case_targets[count][15:0]));
      count++;
    end
    if (count == 4096 || case_targets[count] == UNREAD)
      error("targets.hex has no end line");
    if (case_config[0] === '1)
      error("config.hex has no line");
    scale = case_config[0][39:24];
    floor = case_config[0][21:0];
    note($sformatf("case %s: %0d targets, scale %04h floor %0d", dir, count, scale, floor));

    // Gates come from expected.hex, in ascending order
    gates_seen = 0;
    last_gate  = -1;
    for (int p = 0; p < PARTS; p++) begin
      first_gate[p] = -1;
      last_round[p] = -1;
    end
    while (gates_seen < 4096 && case_expected[gates_seen][151:128] != 24'hFF_FFFF) begin
      int number = int'(case_expected[gates_seen][151:128]);
      int p      = number % PARTS;
      if (number <= last_gate)
        error($sformatf("expected.hex: gate %0d out of order", number));
      if (last_round[p] >= 0 && number / PARTS != last_round[p] + 1)
        error($sformatf("expected.hex: gate %0d leaves a gap in partition %0d", number, p));
      if (first_gate[p] < 0)
        first_gate[p] = number;
      last_round[p] = number / PARTS;
      last_gate = number;
      gates_seen++;
    end
    if (gates_seen == 0)
      error("expected.hex has no gate");

    // The configuration reaches the top before any header, so it is active
    // at once. Headers carry the case's gate numbers two windows up, and the
    // samples stay those of the case's own gate numbers.
    shift = 2 * WINDOW_GATES;
    start = ($realtime + 20.0 * period_ns > t0) ? $realtime + 20.0 * period_ns : t0;
    score.keep_log.delete();
    // Each port first ends a gate of the window below early. The case's
    // first gate has no training either way.
    plans[0].push_back(config_packet(scale, floor, 1, start));
    for (int p = 0; p < PARTS; p++)
      if (first_gate[p] >= 0) begin
        packet early = short_packet(p, first_gate[p] / PARTS + shift / PARTS - 1, 100 + 37 * p);
        if (p > 0)
          early.start_ns = start + (300.0 + 10.0 * p) * period_ns;
        plans[p].push_back(early);
        for (int n = first_gate[p] / PARTS; n <= last_round[p]; n++) begin
          packet pkt = gate_packet(p, n, 0.0);
          pkt.header_gate = 24'(pkt.gate + shift);
          if ((n + p) % 4 == 3)
            pkt.extra = 3;
          plans[p].push_back(pkt);
          if (n < last_round[p])
            filler(p, n, pkt.gate + shift);
        end
      end

    for (int w = first_gate[0] / WINDOW_GATES; w <= last_gate / WINDOW_GATES; w++) begin
      bit whole = 1;
      for (int g = 0; g < WINDOW_GATES; g++) begin
        int number = w * WINDOW_GATES + g;
        whole &= (first_gate[number % PARTS] >= 0 && first_gate[number % PARTS] <= number
                  && last_round[number % PARTS] >= number / PARTS);
      end
      if (whole)
        windows.push_back(w + shift / WINDOW_GATES);
    end
    foreach (windows[i])
      wait_window(windows[i], 4.0 * gate_ns(0));
    wait_reader(4000.0 * period_ns);

    if (score.configs.size() != 1)
      error($sformatf("case %s: %0d configurations seen, one sent", dir, score.configs.size()));
    else if (!score.configs[0].direct)
      error($sformatf("bench: case %s: configuration did not reach the top before the headers", dir));
    else if (score.configs[0].e_hi > first_gate[0] / WINDOW_GATES + shift / WINDOW_GATES)
      error($sformatf("case %s: configuration stamped E = %0d after the first case window",
                      dir, score.configs[0].e_hi));

    // Design records, scoreboard and model, gate by gate
    found = 0;
    for (int n = 0; n < gates_seen; n++) begin
      int           number = int'(case_expected[n][151:128]);
      int           shown  = number + shift;
      int           window = shown / WINDOW_GATES;
      int           gate   = shown % WINDOW_GATES;
      logic [127:0] want   = case_expected[n][127:0];
      logic [127:0] mine;
      if (!score.gates.exists(shown)) begin
        error($sformatf("case gate %0d was not sent", number));
        continue;
      end
      if (!score.gates[shown].complete) begin
        error($sformatf("case gate %0d was not sent whole", number));
        continue;
      end
      mine = score.gates[shown].keep(scale, floor);
      if (mine != want)
        error($sformatf("case gate %0d: scoreboard keeps %032h, model %032h", number, mine, want));
      if (!score.windows.exists(window)) begin
        error($sformatf("case gate %0d: window %0d sent no records", number, window));
      end else if (score.windows[window].stored[gate] != want
                   || score.windows[window].dropped[gate] != 0) begin
        error($sformatf("case gate %0d: design stored %032h dropped %0d, model %032h",
                        number, score.windows[window].stored[gate],
                        score.windows[window].dropped[gate], want));
      end
      if (!score.keep_log.exists(shown))
        error($sformatf("case gate %0d: not judged by the window check", number));
      else if (score.keep_log[shown] != want)
        error($sformatf("case gate %0d: window check used %032h, model %032h",
                        number, score.keep_log[shown], want));
      found += $countones(want);
    end
    note($sformatf("case %s: %0d gates sent as gates %0d up, %0d kept cells, all compared",
                   dir, gates_seen, shift, found));
  endtask

  task automatic test_ratio();
    real offset [PARTS] = '{0.0, 30.0, 60.0, 90.0};
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 2, t0 + offset[p] * period_ns);
      if (p % 2 == 0) begin
        targets.cluster(PARTS + p, 0, BINS, 4000);
        targets.cluster(2 * PARTS + p, 0, BINS, 20000);
      end else begin
        targets.cluster(2 * PARTS + p, 0, BINS, 4000);
      end
    end
    for (int w = 0; w <= 1; w++)
      wait_window(w, 3.0 * gate_ns(0));
    cells_limit = 16;
    wait_window(2, 2.0 * gate_ns(0));
    wait_reader(4000.0 * period_ns);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 1.0;

    ing_period = '{2.0 * period_ns, 2.0 * period_ns, 2.0 * period_ns, 2.0 * period_ns};
    // Ingest clocks rise with core clock edges, which halves the simulation
    // time; the ratio test moves them apart
    ing_phase  = '{0.5 * period_ns, 0.5 * period_ns, 0.5 * period_ns, 0.5 * period_ns};
    t0      = 200.0 * period_ns;
    score      = new(period_ns);
    targets = new;
    if (test_name == "ratio") begin
      ing_period = '{1.96 * period_ns, 2.04 * period_ns, 1.98 * period_ns, 2.02 * period_ns};
      ing_phase  = '{0.13 * period_ns, 0.71 * period_ns, 1.37 * period_ns, 0.49 * period_ns};
    end
    $display("NOTE  test %s, core period %0.3f ns", test_name, period_ns);
    for (int p = 0; p < PARTS; p++)
      if (3.0 * ing_period[p] > min_reset_ns)
        min_reset_ns = 3.0 * ing_period[p];
    if (6.0 * period_ns > min_reset_ns)
      min_reset_ns = 6.0 * period_ns;

    // Resets are held while every clock runs
    clocks_on = 1;
    #(20.0 * period_ns);
    judge = 1;
    #(align(40.0 * period_ns) - $realtime);
    rst_core_n = 1'b1;
    for (int p = 0; p < PARTS; p++)
      rst_ing_n[p] = 1'b1;
    core_reset_ns = $realtime;
    started = 1;

    case (test_name)
      "workload":    test_workload();
      "skew":        test_skew();
      "spread":      test_spread();
      "reset_ing":   test_reset_ing();
      "reset_core":  test_reset_core();
      "config":      test_config();
      "dense":       test_dense();
      "late_reader": test_late_reader();
      "vectors":     test_vectors();
      "ratio":       test_ratio();
      "handoff":     test_handoff();
      "reclaim":     test_reclaim();
      default:       error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // ==========================================================================
  // Figures and verdict
  // ==========================================================================

  task automatic finish_run();
    int lowest = 100;
    reporter::now_ns = $realtime;
    if (test_name == "workload") begin
      for (int p = 0; p < PARTS; p++) begin
        int pct = (offered[p] == 0) ? 0 : (100 * accepted[p]) / offered[p];
        if (pct < lowest)
          lowest = pct;
      end
      $display("FIGURE ingest_accept_pct %0d", lowest);
      if (burst_rsp > 0)
        $display("FIGURE gather_rate_pct %0d",
                 (100 * burst_rsp) / (burst_rsp_last - burst_rsp_first + 1));
      if (burst_count > 1 && span_last > span_first)
        $display("FIGURE window_read_pct %0d",
                 int'($ceil(100.0 * (burst_last - burst_first) / (span_last - span_first))));
    end
    if (score.open_count + score.closed_count > 0)
      $display("FIGURE gather_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", int'($realtime / period_ns));
    $display("NOTE  %0d open responses (%0d kept), %0d closed, ready rose after %0d ingest cycles at most",
             score.open_count, score.kept_count, score.closed_count, ready_rise_max);
    if (unanswered > 0)
      $display("NOTE  %0d requests accepted just before a core reset acted were not answered", unanswered);
    if (lost_beats > 0)
      $display("NOTE  %0d beats accepted after a reset pin fell were counted lost", lost_beats);
    if (reporter::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", reporter::errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (started);
    #(((test_name == "handoff" || test_name == "reclaim" || test_name == "vectors"
        || test_name == "reset_core" || test_name == "config" || test_name == "dense")
       ? 60000.0 : 40000.0) * period_ns);
    error("watchdog: run did not end");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
