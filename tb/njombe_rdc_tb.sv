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

  // A test moves an ingest clock to another phase by setting the time of a
  // rising edge, at least three periods ahead. The clock then stays low
  // longer once, so that it rises at that time.
  real ing_rise_at [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : ing_clock
    initial begin
      ing_rise_at[p] = 0.0;
      wait (clocks_on);
      #(ing_phase[p]);
      forever begin
        #(ing_period[p] / 2.0) clk_ing[p] = ~clk_ing[p];
        if (!clk_ing[p] && ing_rise_at[p] - $realtime > ing_period[p] / 2.0 + 0.0005)
          #(ing_rise_at[p] - $realtime - ing_period[p] / 2.0);
      end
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
  int  first_beats    = 0;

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
          if (ing_ready[p] === 1'b1 && quiet[p] < 1000) begin
            ready_edge(p, quiet[p]);
            if (ing_valid[p])
              first_beats++;
          end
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
  int           first_requests  = 0;
  bit           ready_seen      = 1;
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
      ready_seen  = 0;
      if (out_edge - reset_edge >= GTH_RESET_CYCLES && gth_req_ready !== 1'b0)
        error($sformatf("gth_req_ready high %0d output cycles after rst_core_n fell",
                        out_edge - reset_edge));
      if (acted_edge < reset_edge
          && (gth_req_ready === 1'b0 || out_edge - reset_edge >= GTH_RESET_CYCLES))
        acted_edge = out_edge;
    end else begin
      ready_quiet++;
      if (!ready_seen && gth_req_ready === 1'b1) begin
        if (gth_req_valid)
          first_requests++;
        ready_seen = 1;
      end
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
    // The gate field has three bits, so only BITMAP_GATES = 8 can ask for a
    // gate not below WINDOW_GATES
    if (WINDOW_GATES < 8) begin
      ask(low, WINDOW_GATES, 3, 0, 1);
      ask(low, BITMAP_GATES - 1, 127, 1, 3);
    end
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

  task automatic wait_idle();
    bit busy = 1;
    while (busy) begin
      @(posedge clk_core);
      busy = 0;
      for (int p = 0; p < PARTS; p++)
        busy |= current[p] != null || plans[p].size() > 0;
    end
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

    // Early ends right after a full gate, from a core reset
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    early_ends($realtime);

    // Early end with its own kept bin undecided, at a full pool
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    early_pool($realtime);

    // Window skipped with a short foreign packet at the spread bound
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    skip_short($realtime);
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

    // Window skipped at the spread bound, with a core reset inside
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    skip_short($realtime, 1);

    // Next gates at once after a short gate, core reset at its header
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    short_at_once($realtime, 0, 2);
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

    // Each ingest reset alone at the spread bound, from a core reset
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    ingest_resets($realtime);

    // Records of window 1 against a reclaim, from a core reset once port 1
    // has sent the rest of its gate
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    lost_records($realtime);

    // Each ingest reset alone, with a core reset inside
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    ingest_resets($realtime, 1);
  endtask

  task automatic test_reset_core();
    int  rounds = WINDOW_GATES / PARTS;
    real offset [PARTS] = '{0.0, 300.0, 310.0, 320.0};
    real reset_at;
    int  amplitudes [$] = '{3400, 5500};
    int  levels [$] = '{3400, 6000, 11000, 16000};
    setting_t a_setting = '{16'h0800, 22'd4096};
    setting_t b_setting = '{16'h0C00, 22'd4096};
    setting_t c_setting = '{16'h02AB, 22'd400000};
    int  high;
    int  base;
    int  first;
    int  pair;
    int  later;
    int  side;
    real start;
    real pin_ns;
    packet pkt;

    // Ports 1 to 3 pause after window 0 so that it becomes readable while
    // port 0 has already started window 1
    plans[0].push_back(gate_packet(0, 0, t0));
    plans[0].push_back(config_packet(16'h0400, 22'd4096));
    stream(0, 1, 3 * rounds - 1, 0.0);
    reset_at = t0 + rounds * gate_ns(0) + 600.0 * period_ns;
    for (int p = 1; p < PARTS; p++) begin
      stream(p, 0, rounds - 1, t0 + offset[p] * period_ns);
      stream(p, rounds, 3 * rounds - 1, reset_at + 10.0 * period_ns);
    end

    for (int p = 0; p < PARTS; p++)
      for (int r = rounds; r < 3 * rounds; r++)
        mixed(r * PARTS + p, half(r), 10, amplitudes);

    // Requests to window 0 before, during and after the reset
    for (int n = 0; n < 96; n++)
      ask(0, n % WINDOW_GATES, n, n % 2, n % 4, 0, reset_at - 100.0 * period_ns);

    // Port 0 also has its ingest reset inside the core reset
    core_reset(reset_at, 30.0 * period_ns);
    ing_reset(0, reset_at + 6.0 * period_ns, 12.0 * period_ns);

    wait_window(0, 3.0 * rounds * gate_ns(0));
    wait_until(reset_at + 40.0 * period_ns);
    cells_limit = 16;
    wait_window(2, 3.0 * rounds * gate_ns(0));
    wait_reader(4000.0 * period_ns);

    // High windows. Headers carry gate 12,000,000 and up, so window base
    // lies in the upper half of the window range at both sizes. A first
    // core reset clears the low windows, and the engines then keep running
    // through a second one.
    high = 12000000;
    base = high / WINDOW_GATES;
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    start = $realtime + 300.0 * period_ns;
    wait_until(start);
    targets = new;
    stream(0, 0, rounds - 1, start, high);
    for (int p = 1; p < PARTS; p++) begin
      stream(p, 0, 4 * rounds - 1, start + 800.0 * period_ns, high);
      for (int r = 4 * rounds; r < 5 * rounds; r++) begin
        pkt = short_packet(p, r, 4 + p);
        pkt.header_gate = 24'(pkt.gate + high);
        plans[p].push_back(pkt);
      end
    end
    for (int p = 0; p < PARTS; p++)
      for (int r = 2 * rounds; r < 4 * rounds; r++)
        mixed(r * PARTS + p, half(r), 12, levels);

    // Port 0 has ended its gates of window base when the pin falls and
    // sends A first, while ports 1 to 3 still discard the rest of theirs.
    // A reaches the top before any header, so it holds from window base + 1
    // on without waiting for the window number to wrap.
    reset_at = start + rounds * gate_ns(0) + 100.0 * period_ns;
    core_reset(reset_at, 30.0 * period_ns);
    plans[0].push_back(config_packet(a_setting.scale, a_setting.floor, 1,
                                     reset_at + 50.0 * period_ns));
    stream(0, rounds, 3 * rounds - 1, 0.0, high);
    cells_limit = 8;
    wait_window(base + 1, 4.0 * rounds * gate_ns(0));
    wait_window(base + 2, 2.0 * rounds * gate_ns(0));
    for (int g = 0; g < WINDOW_GATES; g++)
      expect_setting(base + 2, g, a_setting, '{RESET_SETTING});

    // Port 0 skips window base + 3 and sends its gates of base + 4 as bare
    // headers, after ports 1 to 3 have ended theirs early. Both windows
    // then become readable within a few cycles, the older first.
    wait_ended(high + (5 * rounds - 1) * PARTS + PARTS - 1, 2.0 * rounds * gate_ns(0));
    for (int r = 4 * rounds; r < 5 * rounds; r++) begin
      pkt = short_packet(0, r, 0);
      pkt.header_gate = 24'(pkt.gate + high);
      plans[0].push_back(pkt);
    end
    wait_window(base + 4, 2000.0 * period_ns);
    wait_reader(2000.0 * period_ns);
    for (int g = 0; g < WINDOW_GATES; g++)
      if (g % PARTS == 0)
        expect_empty(base + 3, g);
      else
        expect_setting(base + 3, g, a_setting, '{RESET_SETTING});
    expect_order(base + 3, base + 4);

    // Two windows readable in one cycle. Ports 1 to 3 send full gates while
    // port 0 sends none. The header of their first gate follows a short
    // gate and finds the set holding base + 3, so it is discarded, and the
    // gate trains the headers after it. These reclaim both sets, for
    // windows pair and pair + 1 (base + 6 and base + 7 at BITMAP_GATES = 8,
    // where window base + 5 takes no set, and base + 5 and base + 6 at 16,
    // where the discarded gates are delivered empty). The ingest reset of
    // port 0 then counts its gates of both windows as delivered, so both
    // become readable together.
    first = 5 * rounds;
    pair  = base + (first + 1) / rounds;
    start = $realtime + 100.0 * period_ns;
    for (int p = 1; p < PARTS; p++) begin
      stream(p, first, (pair + 2 - base) * rounds - 1, start, high);
      for (int r = first + 1; r < (pair + 2 - base) * rounds; r++)
        mixed(r * PARTS + p, half(r), 12, levels);
    end
    cells_limit = SLOTS;
    wait_ended(high + ((pair + 2 - base) * rounds - 1) * PARTS + PARTS - 1,
               ((pair + 2 - base) * rounds - first + 1) * gate_ns(0));
    pin_ns = $realtime + 100.0 * period_ns;
    ing_reset(0, pin_ns, 40.0 * period_ns);
    wait_window(pair, 140.0 * period_ns + score.record_ns);
    wait_window(pair + 1, 100.0 * period_ns);
    wait_reader(4000.0 * period_ns);
    for (int w = base + 5; w < pair; w++)
      if (score.windows.exists(w))
        error($sformatf("window %0d sent records, and none of its headers had training data", w));
    for (int w = pair; w <= pair + 1; w++) begin
      if (score.windows.exists(w) && score.windows[w].announced_ns < pin_ns)
        error($sformatf("window %0d readable before the ingest reset of port 0", w));
      for (int g = 0; g < WINDOW_GATES; g++)
        if (g % PARTS == 0 || (w - base) * rounds + g / PARTS == first)
          expect_empty(w, g);
        else
          expect_setting(w, g, a_setting, '{RESET_SETTING});
      expect_gathered(w);
    end
    expect_order(pair, pair + 1);
    if (score.windows.exists(pair) && score.windows.exists(pair + 1))
      note($sformatf("records of windows %0d and %0d ended on output edges %0d and %0d", pair,
                     pair + 1, score.windows[pair].last_edge, score.windows[pair + 1].last_edge));
    cells_limit = 8;

    // Second and third configuration. B follows the gates of window later
    // on port 0 while ports 1 to 3 are still in theirs, so it is stamped
    // E = later + 2. Ports 1 to 3 skip to later + 2, and port 0 follows
    // with later + 1 and bare headers of later + 2, which make B active. C
    // comes after that and is stamped E = later + 4.
    later = pair + 2;
    start = $realtime + 200.0 * period_ns;
    stream(0, (later - base) * rounds, (later + 1 - base) * rounds - 1, start, high);
    plans[0].push_back(config_packet(b_setting.scale, b_setting.floor, 1));
    stream(0, (later + 1 - base) * rounds, (later + 2 - base) * rounds - 1,
           start + rounds * gate_ns(0) + 200.0 * period_ns, high);
    for (int r = (later + 2 - base) * rounds; r < (later + 3 - base) * rounds; r++) begin
      pkt = short_packet(0, r, 0);
      pkt.header_gate = 24'(pkt.gate + high);
      plans[0].push_back(pkt);
    end
    plans[0].push_back(config_packet(c_setting.scale, c_setting.floor, 1,
                                     start + 2.0 * rounds * gate_ns(0) + 500.0 * period_ns));
    for (int r = (later + 4 - base) * rounds; r < (later + 5 - base) * rounds; r++) begin
      pkt = short_packet(0, r, 0, (r == (later + 4 - base) * rounds)
                                  ? start + 2.0 * rounds * gate_ns(0) + 800.0 * period_ns : 0.0);
      pkt.header_gate = 24'(pkt.gate + high);
      plans[0].push_back(pkt);
    end
    for (int p = 1; p < PARTS; p++) begin
      stream(p, (later - base) * rounds, (later + 1 - base) * rounds - 1,
             start + 400.0 * period_ns, high);
      stream(p, (later + 2 - base) * rounds, (later + 3 - base) * rounds - 1, 0.0, high);
      stream(p, (later + 4 - base) * rounds, (later + 5 - base) * rounds - 1,
             start + 2.0 * rounds * gate_ns(0) + 800.0 * period_ns, high);
      side = 64;
      for (int w = later + 2; w <= later + 4; w += 2)
        for (int r = (w - base) * rounds; r < (w + 1 - base) * rounds; r++) begin
          mixed(r * PARTS + p, side, 12, levels);
          side = 64 - side;
        end
    end
    for (int r = (later + 1 - base) * rounds; r < (later + 2 - base) * rounds; r++)
      mixed(r * PARTS, half(r), 12, levels);

    wait_window(later + 1, 3.0 * rounds * gate_ns(0));
    wait_window(later + 2, 1000.0 * period_ns);
    wait_window(later + 4, 2.0 * rounds * gate_ns(0));
    wait_reader(2000.0 * period_ns);
    for (int g = 0; g < WINDOW_GATES; g++)
      if (g % PARTS == 0) begin
        expect_setting(later + 1, g, a_setting, '{RESET_SETTING, b_setting, c_setting});
      end else begin
        expect_setting(later + 2, g, b_setting, '{RESET_SETTING, a_setting, c_setting});
        expect_setting(later + 4, g, c_setting, '{RESET_SETTING, a_setting, b_setting});
      end
    if (score.configs.size() != 3)
      error($sformatf("bench: %0d configurations seen since the core reset, three sent",
                      score.configs.size()));
    else if (score.configs[1].e_lo != later + 2 || score.configs[1].e_hi != later + 2
             || score.configs[2].e_lo != later + 4 || score.configs[2].e_hi != later + 4)
      error($sformatf("bench: B and C were not stamped for windows %0d and %0d alone",
                      later + 2, later + 4));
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
    // window wrap + 1, sent as window 1. Rounds 0 and 1 are empty gates, so
    // window wrap - 2 takes no set. Round 5 is header-only gates, which
    // have no training data either, so window 1 takes no set and leaves
    // window wrap - 1 readable.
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
    wait_header(shift + 5 * PARTS + PARTS - 1, 1000.0 * period_ns);
    wait_until($realtime + score.record_ns);
    if (score.windows.exists(wrap + 1))
      error("window 1 after the wrap sent records, and its gates were header-only");
    wait_reader(2000.0 * period_ns);
    if (score.configs.size() != 1 || score.configs[0].e_lo != wrap || score.configs[0].e_hi != wrap)
      error("bench: D was not stamped for window 0 after the wrap alone");
    for (int g = 0; g < WINDOW_GATES; g++) begin
      expect_setting(wrap - 1, g, RESET_SETTING, '{d_setting});
      expect_setting(wrap, g, d_setting, '{RESET_SETTING});
    end
    expect_gathered(wrap - 1);
    expect_gathered(wrap);

    // Windows wrap - 1 and 0 stay readable
    auto_read = 0;
    for (int n = 0; n < 4; n++) begin
      ask((wrap - 1) % 16, n, 64 + 2 * n, n % 2, n);
      ask(wrap % 16, n, 2 * n, n % 2, 3 - n);
    end
    wait_reader(200.0 * period_ns);

    // Configuration stamp against an early end, with the next gates at
    // once, from a core reset
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    race($realtime, 1);

    // Configurations on consecutive beats, from a core reset
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    config_pair($realtime);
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

    // Short gate before the next window at the spread bound, then a pause,
    // from a core reset
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    short_at_once($realtime, 1);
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

    // Records of window 1 against a reclaim, with a core reset inside
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    lost_records($realtime, 1);

    // Every port ends its gates of window 2 early
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    all_short($realtime);

    // Early ends of every port, with a core reset inside
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    all_short($realtime, 1);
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
    // 300 ns after the header of gate 12, which keeps bin 5 again. Ports 1
    // and 2 send no gate of window 3, so that they keep their training for
    // the next step.
    trigger = t0 + 3.0 * gate_ns(0) + 600.0 * period_ns;
    targets.add(12, 5, 16000);
    plans[0].push_back(short_packet(0, 3, 120, trigger));
    plans[3].push_back(short_packet(3, 3, 0, trigger + 100.0 * period_ns));
    sweep_open   = 0;
    sweep_closed = 0;
    sweep(1, 0, 5, 300, trigger - 300.0 * period_ns);
    wait_reader(2000.0 * period_ns);
    note($sformatf("reclaim of window 1: %0d open and %0d closed responses", sweep_open, sweep_closed));
    if (sweep_open == 0 || sweep_closed == 0)
      error("requests for window 1 did not straddle its reclaim");

    // Two reclaims. Set 0 goes from window 2 to window 4 and then window 6,
    // which becomes readable, within the flight of some request. A reclaim
    // needs a header with training data, which ports 1 and 2 still have,
    // and a payload beat. The header-only gates of window 6 from ports 0
    // and 3 may reach the top before the reclaim for window 6, and are then
    // discarded and delivered empty by it. Their headers and those of ports
    // 1 and 2 also deliver the gates of window 3.
    trigger = $realtime + 600.0 * period_ns;
    plans[1].push_back(short_packet(1, 4, 1, trigger));
    plans[1].push_back(short_packet(1, 6, 0));
    for (int p = 0; p < PARTS; p++)
      if (p != 1)
        plans[p].push_back(short_packet(p, 6, (p == 2) ? 1 : 0, trigger + ing_period[p]));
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

      // Short gate at the spread bound and a pause, with a core reset inside
      wait_idle();
      core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
      wait_until($realtime + 300.0 * period_ns);
      targets = new;
      short_at_once($realtime, 1, 1);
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

  // --------------------------------------------------------------------------
  // Early ends after a full gate
  // --------------------------------------------------------------------------

  // Every port sends a gate that trains, a full gate that keeps bins 126 and
  // 127, and at once a gate that ends on payload beat 1, 2 or 3 (port 3:
  // after its header). The decision of bin 127 comes some five ingest cycles
  // after its last word, so the early end meets it in flight.
  task automatic early_ends(real start);
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 1, start + 10.0 * p * period_ns);
      plans[p].push_back(short_packet(p, 2, (p < PARTS - 1) ? p + 1 : 0));
      targets.add(PARTS + p, 40 + 8 * p, 4000);
      targets.add(PARTS + p, 126, 4000);
      targets.add(PARTS + p, 127, 4000);
    end
    auto_read   = 1;
    cells_limit = SLOTS;

    wait_window(PARTS / WINDOW_GATES, 3.0 * gate_ns(0));
    if (WINDOW_GATES == PARTS)
      wait_window(2, 1000.0 * period_ns);
    wait_reader(2000.0 * period_ns);

    for (int p = 0; p < PARTS; p++) begin
      int           number = PARTS + p;
      int           window = number / WINDOW_GATES;
      int           gate   = number % WINDOW_GATES;
      logic [127:0] want;
      logic [127:0] stored;
      if (!score.gates.exists(number) || !score.windows.exists(window)) begin
        error($sformatf("gate %0d before an early end has no records", number));
        continue;
      end
      want   = score.gates[number].keep(SCALE_RESET, FLOOR_RESET);
      stored = score.windows[window].stored[gate];
      if (!want[126] || !want[127])
        error($sformatf("bench: gate %0d keeps %032h, not bins 126 and 127", number, want));
      for (int b = 126; b < BINS; b++)
        if (want[b] && !stored[b])
          error($sformatf("gate %0d kept bin %0d before an early end, and it was not stored", number, b));
      if (stored != want || score.windows[window].dropped[gate] != 0)
        error($sformatf("gate %0d before an early end stored %032h dropped %0d, kept %032h",
                        number, stored, score.windows[window].dropped[gate], want));
      if (WINDOW_GATES == PARTS)
        expect_empty(2, p);
    end
  endtask

  // After a gate that trains, ports 0 to 2 keep 42 cells each of their next
  // gate. Port 3 keeps bins 8, 10 and 12 of its gate and ends it three beats
  // after bin 12, whose decision is then still in flight. Bins 8 and 10 were
  // decided before the end and take two slots, bin 12 is dropped with its
  // gate and takes none, so the 128 slots of the window hold every cell of
  // ports 0 to 2. Those cells come after bin 12, and a slot taken by bin 12
  // would cost the last of them.
  task automatic early_pool(real start);
    int short_gate = 2 * PARTS - 1;
    int others     = (SLOTS - 2) / (PARTS - 1);
    int window     = PARTS / WINDOW_GATES;

    for (int p = 0; p < PARTS; p++)
      stream(p, 0, (p < PARTS - 1) ? 1 : 0, start + 10.0 * p * period_ns);
    plans[PARTS - 1].push_back(short_packet(PARTS - 1, 1, 13 * BEATS_PER_BIN + 3));
    for (int p = 0; p < PARTS - 1; p++)
      targets.cluster(PARTS + p, 64, others, 4000);
    targets.cluster(short_gate, 8, 3, 4000, 2);
    auto_read   = 1;
    cells_limit = 8;

    wait_window(window, 3.0 * gate_ns(0));
    wait_reader(2000.0 * period_ns);

    if (!score.gates.exists(short_gate) || !score.windows.exists(window)) begin
      error($sformatf("gate %0d ended early has no records", short_gate));
      return;
    end
    if (score.gates[short_gate].keep(SCALE_RESET, FLOOR_RESET) != (128'h1 << 8 | 128'h1 << 10 | 128'h1 << 12))
      error($sformatf("bench: gate %0d keeps %032h before its end, not bins 8, 10 and 12",
                      short_gate, score.gates[short_gate].keep(SCALE_RESET, FLOOR_RESET)));
    expect_empty(window, short_gate % WINDOW_GATES);
    for (int p = 0; p < PARTS - 1; p++) begin
      int           number = PARTS + p;
      int           gate   = number % WINDOW_GATES;
      logic [127:0] want;
      if (!score.gates.exists(number)) begin
        error($sformatf("gate %0d beside an early end has no records", number));
        continue;
      end
      want = score.gates[number].keep(SCALE_RESET, FLOOR_RESET);
      if ($countones(want) != others)
        error($sformatf("bench: gate %0d keeps %0d cells, not %0d", number, $countones(want), others));
      if (score.windows[window].stored[gate] != want || score.windows[window].dropped[gate] != 0)
        error($sformatf("gate %0d beside an early end stored %032h dropped %0d, kept %032h",
                        number, score.windows[window].stored[gate],
                        score.windows[window].dropped[gate], want));
    end
  endtask

  task automatic test_early_end();
    early_ends(t0);

    // Early end with its own kept bin undecided, at a full pool
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    early_pool($realtime);
  endtask

  // --------------------------------------------------------------------------
  // Configuration stamp against an early end
  // --------------------------------------------------------------------------

  // Every port sends two full gates and a gate that ends on its first payload
  // beat, followed by the next gates. Port 0 sends a configuration after its
  // second gate. Port 1 starts with port 0, so the header of its short gate
  // reaches the top in the same core cycle as the configuration and is left
  // out of the stamp. Its next header reaches the partition before the new
  // pending configuration does. Ports 0, 2 and 3 start their short gates
  // after the stamp. Either choice is correct, because the gate after an
  // early end has no training and keeps nothing under both configurations.
  //
  // A port that ended a gate early alone would start its next window a gate
  // ahead of the others, so all of them do. Port 1 ends the full gates'
  // window last and waits 25 ingest cycles before its next gate at
  // BITMAP_GATES = 8, as the run of release 1.2 did. With at_once set it
  // sends the next gate at once at both sizes, and its header then reaches
  // the top while window 1's records go out. At BITMAP_GATES = 8 every
  // header of window 3 follows a short gate, so none has training data and
  // each finds set 1 holding window 1. Window 3 takes no set and sends no
  // records, window 1 stays readable and is read whole, and window 4 is
  // stored and read whole.
  task automatic race(real start, bit at_once = 0);
    setting_t  new_setting = '{16'h0800, 22'd4096};
    int        levels [$] = '{3400, 6000, 11000, 16000};
    int        last = (4 * PARTS / WINDOW_GATES + 1) * WINDOW_GATES / PARTS - 1;
    int        wait_cycles = (WINDOW_GATES == PARTS && !at_once) ? 25 : 0;
    real       lag [PARTS];
    real       pause [PARTS];
    real       resume;
    config_rec c;

    lag    = '{300.0, 300.0, 0.0, 20.0};
    pause  = '{100.0, 0.0, 150.0, 170.0};
    resume = start + lag[1] * period_ns + 2.0 * gate_ns(1) + (2 + wait_cycles) * ing_period[1];
    for (int p = 0; p < PARTS; p++) begin
      real short_ns = start + (lag[0] + pause[p]) * period_ns + 2.0 * gate_ns(0);
      stream(p, 0, 1, start + lag[p] * period_ns);
      if (p == 0)
        plans[0].push_back(config_packet(new_setting.scale, new_setting.floor));
      plans[p].push_back(short_packet(p, 2, 1, (pause[p] > 0.0) ? short_ns : 0.0));
      stream(p, 3, last, (p == 1 && wait_cycles > 0) ? resume : 0.0);
      mixed(PARTS + p, (p == 1) ? 104 : 64, 12, levels);
      for (int r = 3; r <= last; r++)
        mixed(r * PARTS + p, half(r), 12, levels);
    end
    auto_read   = 1;
    cells_limit = SLOTS;

    for (int w = PARTS / WINDOW_GATES; w <= last * PARTS / WINDOW_GATES; w++)
      if (WINDOW_GATES > PARTS || w != 3)
        wait_window(w, 3.0 * gate_ns(0) * WINDOW_GATES / PARTS);
    wait_reader(4000.0 * period_ns);
    for (int w = PARTS / WINDOW_GATES; w <= last * PARTS / WINDOW_GATES; w++)
      if (w != 2 * PARTS / WINDOW_GATES && (WINDOW_GATES > PARTS || w != 3))
        expect_gathered(w);
    if (WINDOW_GATES == PARTS && score.windows.exists(3))
      error("window 3 sent records, and none of its headers had training data");

    if (score.configs.size() != 1) begin
      error($sformatf("bench: %0d configurations seen, one sent", score.configs.size()));
      return;
    end
    c = score.configs[0];
    note($sformatf("configuration stamped for window %0d to %0d, short gates in window %0d",
                   c.e_lo, c.e_hi, 2 * PARTS / WINDOW_GATES));
    for (int r = 1; r <= last; r++)
      for (int p = 0; p < PARTS; p++) begin
        int number = r * PARTS + p;
        int window = number / WINDOW_GATES;
        int gate   = number % WINDOW_GATES;
        if (WINDOW_GATES == PARTS && r == 3)
          continue;
        else if (r == 2 || r == 3)
          expect_empty(window, gate);
        else if (window < c.e_lo)
          expect_setting(window, gate, RESET_SETTING, '{new_setting});
        else if (window >= c.e_hi)
          expect_setting(window, gate, new_setting, '{RESET_SETTING});
        else
          error($sformatf("window %0d fits either configuration", window));
      end
  endtask

  task automatic test_race();
    race(t0);
  endtask

  // The planned run at once, then the short gate at the spread bound
  task automatic test_race_at_once();
    race(t0, 1);
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    short_at_once($realtime, 0);
  endtask

  // --------------------------------------------------------------------------
  // Headers without training data
  // --------------------------------------------------------------------------

  // Core reset with requests queued for the first cycle after it. The
  // engines that are inside a packet wait with their next beat. rst_core_n
  // resets the output domain together with the core domain, and the block
  // has no reset of the output domain alone.
  task automatic core_reset_access(real at_ns, int window);
    core_reset(at_ns, 30.0 * period_ns);
    for (int n = 0; n < 8; n++)
      ask(window, n % WINDOW_GATES, n, n % 2, n % 4, 0, align(at_ns));
  endtask

  function automatic void expect_access(int requests, int beats);
    if (first_requests == requests)
      error("bench: no request was offered in the first cycle after the core reset");
    if (first_beats == beats)
      error("bench: no beat was offered in the first cycle after the core reset");
  endfunction

  // Every gate of the window stored as the setting keeps it, nothing dropped
  function automatic void expect_whole(int window, setting_t used);
    if (!score.windows.exists(window)) begin
      error($sformatf("window %0d sent no records", window));
      return;
    end
    for (int g = 0; g < WINDOW_GATES; g++) begin
      int           number = window * WINDOW_GATES + g;
      logic [127:0] want;
      want = '0;
      if (score.gates.exists(number))
        if (score.gates[number].complete)
          want = score.gates[number].keep(used.scale, used.floor);
      if (score.windows[window].stored[g] != want || score.windows[window].dropped[g] != 0)
        error($sformatf("window %0d gate %0d stored %032h dropped %0d, kept %032h", window, g,
                        score.windows[window].stored[g], score.windows[window].dropped[g], want));
    end
  endfunction

  // Port 1 starts each gate SPREAD_MAX_NS after ports 0, 2 and 3. Its last
  // gate of window 2 ends after 149 beats, and its next gate follows at
  // once, SPREAD_MAX_NS before theirs. That header of window 3 reaches the
  // top some 300 ns after window 1 has become readable. It has no training
  // data, so window 1, which holds 128 cells, stays readable for a full read
  // from its last record until a header of window 3 from another port takes
  // the set. That header delivers port 1's gate of window 3 empty. With
  // pause set every engine stops after window 3, which must still become
  // readable and is read in full. A core reset (core 1) acts during port
  // 1's short gate, so that its header of window 3 takes the empty set, or
  // (core 2) acts as that header reaches the top.
  //
  // With untrained set at BITMAP_GATES = 16, port 1 also ends its first gate
  // of window 3 early, so both of its headers of window 3 lack training data
  // and are discarded while window 1 holds the set. Port 1 then pauses, and
  // the header that takes the set must deliver both of its gates empty for
  // window 3 to become readable. At 8 the flag changes nothing.
  task automatic short_at_once(real start, bit pause, int core = 0, bit untrained = 0);
    int  rounds      = WINDOW_GATES / PARTS;
    int  short_port  = 1;
    int  short_round = 3 * rounds - 1;
    int  short_last  = untrained ? 4 * rounds - 2 : short_round;
    int  short_gate  = short_round * PARTS + short_port;
    int  last        = (pause ? 4 : 5) * rounds - 1;
    int  final_gate  = (4 * rounds - 1) * PARTS + short_port;
    int  levels [$] = '{3400, 6000, 11000, 16000};
    int  requests   = first_requests;
    int  beats      = first_beats;
    real header_ns;
    real lag;

    for (int p = 0; p < PARTS; p++) begin
      lag = (p == short_port) ? real'(SPREAD_MAX_NS) : 0.0;
      stream(p, 0, short_round - 1, start + lag * period_ns);
      if (p == short_port)
        for (int r = short_round; r <= short_last; r++)
          plans[p].push_back(short_packet(p, r, 148));
      else
        stream(p, short_round, short_last, 0.0);
      stream(p, short_last + 1, last, 0.0);

      // Window 1 keeps its cells clear of bin 90, which the reads of
      // window 2 ask for in window 1
      for (int r = rounds; r < 2 * rounds; r++)
        targets.cluster(r * PARTS + p, 64 - half(r), SLOTS / WINDOW_GATES, 4000);
      for (int r = 3 * rounds; r <= last; r++)
        mixed(r * PARTS + p, half(r), 8, levels);
    end
    auto_read   = 1;
    cells_limit = SLOTS;

    if (core > 0) begin
      wait_header(core == 1 ? short_gate : short_gate + PARTS, 5.0 * rounds * gate_ns(0));
      core_reset_access($realtime + (core == 1 ? 150.0 : 30.0) * period_ns, 1);
      wait_window(3, 2.0 * rounds * gate_ns(0));
      if (!pause)
        wait_window(4, 2.0 * rounds * gate_ns(0));
      wait_reader(4000.0 * period_ns);
      expect_access(requests, beats);
      expect_whole(3, RESET_SETTING);
      if (!pause)
        expect_whole(4, RESET_SETTING);
      return;
    end

    wait_window(1, 4.0 * rounds * gate_ns(0));
    wait_window(3, 3.0 * rounds * gate_ns(0));
    if (!pause)
      wait_window(4, 2.0 * rounds * gate_ns(0));
    wait_reader(4000.0 * period_ns);
    if (!score.windows.exists(1) || !score.gates.exists(short_gate + PARTS))
      return;

    header_ns = score.gates[short_gate + PARTS].head_ns;
    note($sformatf("window 1 readable at %0.1f ns, header of gate %0d at %0.1f ns, first header of window 3 with training data at %0.1f ns",
                   score.windows[1].announced_ns, short_gate + PARTS, header_ns, score.reclaim_ns(1, 0)));
    if (WINDOW_GATES == PARTS && header_ns > score.windows[1].announced_ns + 2048.0 * period_ns)
      error("bench: the short port's header of window 3 came after a full read of window 1");
    for (int p = 0; p < PARTS; p++)
      if (score.gates.exists(short_gate + PARTS - short_port + p))
        if (score.gates[short_gate + PARTS - short_port + p].head_ns - header_ns
            > real'(SPREAD_MAX_NS) + 2.0 * ing_period[p])
          error($sformatf("bench: port %0d starts window 3 beyond the spread bound", p));
    if (untrained && score.gates.exists(final_gate))
      if (score.gates[final_gate].head_ns + score.band_ns > score.reclaim_ns(1, 0))
        error($sformatf("bench: header of gate %0d came after window 3 took the set", final_gate));

    expect_whole(1, RESET_SETTING);
    expect_gathered(1);
    expect_empty(3, short_port);
    if (untrained)
      expect_empty(3, short_port + PARTS * (rounds - 1));
    expect_whole(3, RESET_SETTING);
    expect_gathered(3);
    if (!pause) begin
      expect_whole(4, RESET_SETTING);
      expect_gathered(4);
    end
  endtask

  // Every port ends its gates of window 2 early and sends the next gate at
  // once. At BITMAP_GATES = 8 no header of window 3 has training data, so
  // window 3 takes no set and sends no records, and window 1 stays
  // readable. At 16 the second gates of window 3 have trained on the first
  // ones and take the set, and the first ones are delivered empty. Window 4
  // is stored and read whole. With core set a core reset acts 1,000 ns into
  // window 3, and window 4 then takes the empty set.
  task automatic all_short(real start, bit core = 0);
    int rounds     = WINDOW_GATES / PARTS;
    int levels [$] = '{3400, 6000, 11000, 16000};
    int requests   = first_requests;
    int beats      = first_beats;

    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 2 * rounds - 1, start + 10.0 * p * period_ns);
      for (int r = 2 * rounds; r < 3 * rounds; r++)
        plans[p].push_back(short_packet(p, r, 1 + p));
      stream(p, 3 * rounds, 5 * rounds - 1, 0.0);

      // Clear of bin 90 of window 1, as in short_at_once
      for (int r = rounds; r < 2 * rounds; r++)
        targets.cluster(r * PARTS + p, 64 - half(r), SLOTS / WINDOW_GATES, 4000);
      for (int r = 3 * rounds; r < 5 * rounds; r++)
        mixed(r * PARTS + p, half(r), 8, levels);
    end
    auto_read   = 1;
    cells_limit = SLOTS;

    if (core) begin
      wait_header(3 * rounds * PARTS + PARTS - 1, 4.0 * rounds * gate_ns(0));
      core_reset_access($realtime + 1000.0 * period_ns, 1);
      wait_window(4, 3.0 * rounds * gate_ns(0));
      wait_reader(4000.0 * period_ns);
      expect_access(requests, beats);
      expect_whole(4, RESET_SETTING);
      return;
    end

    wait_window(1, 4.0 * rounds * gate_ns(0));
    if (rounds > 1)
      wait_window(3, 3.0 * rounds * gate_ns(0));
    wait_window(4, 3.0 * rounds * gate_ns(0));
    wait_reader(4000.0 * period_ns);

    expect_whole(1, RESET_SETTING);
    expect_gathered(1);
    if (rounds == 1) begin
      if (score.windows.exists(3))
        error("window 3 sent records, and none of its headers had training data");
    end else begin
      for (int g = 0; g < PARTS; g++)
        expect_empty(3, g);
      expect_whole(3, RESET_SETTING);
      expect_gathered(3);
    end
    expect_whole(4, RESET_SETTING);
    expect_gathered(4);
  endtask

  // The skip of functional specification section 5.4 at the spread bound,
  // with a short foreign packet. Ports 2 and 3 start 200 ns after port 0,
  // and port 1 SPREAD_MAX_NS after port 0. In place of its gates of window
  // 1, port 1 sends gate packets with port 2's numbers, the last of them
  // ending after 249 beats, and then starts window 2 at once,
  // SPREAD_MAX_NS before ports 2 and 3. It discards the foreign packets, so
  // its gates of window 2 train on its last gate of window 0, and its first
  // header of window 2 has training data and reclaims window 0 a few
  // hundred ns after window 0 became readable. The foreign packets carry
  // targets, so a gate trained on them would keep other bins. A
  // configuration follows port 0's gates of window 0 and is stamped E = 2
  // before any header of window 1 reaches the top, and every gate of window
  // 2 must use it. With core set a core reset acts during the last foreign
  // packet, and port 1's header of window 2 then takes the empty set.
  task automatic skip_short(real start, bit core = 0);
    setting_t  new_setting = '{16'h0800, 22'd4096};
    int        rounds      = WINDOW_GATES / PARTS;
    int        levels [$]  = '{3400, 6000, 11000, 16000};
    int        requests    = first_requests;
    int        beats       = first_beats;
    int        skip_port   = 1;
    int        foreign_beats;
    real       lag [PARTS];
    packet     pkt;
    config_rec c;

    lag = '{0.0, real'(SPREAD_MAX_NS), 200.0, 200.0};
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, rounds - 1, start + lag[p] * period_ns);
      if (p == 0)
        plans[0].push_back(config_packet(new_setting.scale, new_setting.floor));
      if (p == skip_port) begin
        for (int r = rounds; r < 2 * rounds; r++) begin
          pkt = gate_packet(p, r);
          pkt.header_gate = 24'(r * PARTS + 2);
          if (r == 2 * rounds - 1)
            pkt.samples = 248;
          plans[p].push_back(pkt);
          targets.cluster(r * PARTS + p, 0, 32, 16000);
        end
      end else begin
        stream(p, rounds, 2 * rounds - 1, 0.0);
      end
      stream(p, 2 * rounds, 3 * rounds - 1, 0.0);
      for (int r = rounds; r < 3 * rounds; r++)
        if (p != skip_port || r >= 2 * rounds)
          mixed(r * PARTS + p, half(r), 12, levels);
    end
    foreign_beats = (rounds - 1) * GATE_BEATS + 249;
    auto_read   = 1;
    cells_limit = SLOTS;

    if (core) begin
      wait_ended((rounds - 1) * PARTS + skip_port, 3.0 * rounds * gate_ns(0));
      core_reset_access(score.gates[(rounds - 1) * PARTS + skip_port].end_ns
                        + (foreign_beats - 75) * ing_period[skip_port], 0);
      wait_window(2, 4.0 * rounds * gate_ns(0));
      wait_reader(4000.0 * period_ns);
      expect_access(requests, beats);
      expect_whole(2, RESET_SETTING);
      return;
    end

    wait_window(0, 3.0 * rounds * gate_ns(0));
    wait_window(1, 2.0 * rounds * gate_ns(0));
    wait_window(2, 2.0 * rounds * gate_ns(0));
    wait_reader(4000.0 * period_ns);

    if (score.configs.size() != 1) begin
      error($sformatf("bench: %0d configurations seen, one sent", score.configs.size()));
      return;
    end
    c = score.configs[0];
    if (c.e_lo != 2 || c.e_hi != 2)
      error($sformatf("bench: configuration stamped for window %0d to %0d, not window 2", c.e_lo, c.e_hi));
    if (score.windows.exists(0) && score.gates.exists(2 * rounds * PARTS + skip_port))
      note($sformatf("window 0 readable at %0.1f ns, reclaimed by gate %0d at %0.1f ns",
                     score.windows[0].announced_ns, 2 * rounds * PARTS + skip_port,
                     score.gates[2 * rounds * PARTS + skip_port].head_ns));
    for (int g = 0; g < WINDOW_GATES; g++) begin
      if (g % PARTS == skip_port)
        expect_empty(1, g);
      expect_setting(2, g, new_setting, '{RESET_SETTING});
    end
  endtask

  // Each ingest reset alone in mid-traffic with the spread at the bound.
  // Port 0 starts first and port 1 SPREAD_MAX_NS later. Ports 0 and 2 are
  // reset in their last gates of window 1, so their first headers of window
  // 2 have no training data and reach the top ahead of port 3's, which has.
  // Both are discarded and then delivered empty when port 3's header takes
  // the set, and window 0 stays readable until then. Ports 3 and 1 are
  // reset in their last gates of window 3. Each port takes a beat in the
  // first cycle after its reset. With core set a core reset acts after the
  // two discarded headers and before port 3's.
  task automatic ingest_resets(real start, bit core = 0);
    int  rounds               = WINDOW_GATES / PARTS;
    int  levels [$]           = '{3400, 6000, 11000, 16000};
    int  reset_window [PARTS] = '{1, 3, 1, 3};
    real reset_into [PARTS]   = '{1000.0, 2500.0, 3000.0, 1500.0};
    int  requests             = first_requests;
    int  beats                = first_beats;
    real offset [PARTS];

    offset = '{0.0, real'(SPREAD_MAX_NS), real'(SPREAD_MAX_NS) / 3.0, 2.0 * real'(SPREAD_MAX_NS) / 3.0};
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 4 * rounds - 1, start + offset[p] * period_ns);
      for (int r = rounds; r < 4 * rounds; r++)
        mixed(r * PARTS + p, half(r), 8, levels);
      ing_reset(p, start + (offset[p] + reset_into[p]) * period_ns
                   + ((reset_window[p] + 1) * rounds - 1) * gate_ns(p), 40.0 * period_ns);
    end
    auto_read   = 1;
    cells_limit = SLOTS;

    if (core) begin
      wait_header(2 * rounds * PARTS, 4.0 * rounds * gate_ns(0));
      core_reset_access($realtime + 800.0 * period_ns, 1);
      wait_window(2, 2.0 * rounds * gate_ns(0));
      wait_window(3, 2.0 * rounds * gate_ns(0));
      wait_reader(4000.0 * period_ns);
      expect_access(requests, beats);
      return;
    end

    wait_header(2 * rounds * PARTS, 4.0 * rounds * gate_ns(0));
    for (int n = 0; n < 4; n++)
      ask(0, n, 2 * n, n % 2, n, 0, $realtime + 900.0 * period_ns);
    for (int w = 1; w <= 3; w++)
      wait_window(w, 3.0 * rounds * gate_ns(0));
    wait_reader(4000.0 * period_ns);
    if (first_beats - beats < PARTS)
      error($sformatf("bench: %0d of the four ports offered a beat in the first cycle after their reset",
                      first_beats - beats));
    expect_empty(2, 0);
    expect_empty(2, 2);
    for (int w = 1; w <= 3; w++)
      expect_gathered(w);
  endtask

  // A header with training data reclaims window 1 while its records go
  // out. Port 1 ends its gates of window 1 after a few beats and sends its
  // gates of window 2 in full at once, so that its header of window 3
  // reaches the top as the full gates of ports 0, 2 and 3 make window 1
  // readable. Port 1 then leads them by almost a gate time, beyond the
  // spread bound, which keeps such a reclaim over 2,000 ns after the
  // records. Every record read after the reclaim must be lost, and every
  // one before it must show what window 1 stored. With core set a core
  // reset acts during the records, and the header-only window after it
  // must send records that are not lost.
  task automatic lost_records(real start, bit core = 0);
    int rounds      = WINDOW_GATES / PARTS;
    int header_gate = 3 * rounds * PARTS + 1;
    int requests    = first_requests;
    int beats       = first_beats;
    int lost        = 0;

    // Length of port 1's short gates, which places its header between the
    // records of gates 1 and 2 at both sizes. One beat more or less moves
    // it by one record at 8 and by two at 16.
    int short_beats = (WINDOW_GATES == PARTS) ? 12 : 6;

    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, rounds - 1, start + 10.0 * p * period_ns);
      if (p == 1) begin
        for (int r = rounds; r < 2 * rounds; r++)
          plans[p].push_back(short_packet(p, r, short_beats - 1));
        stream(p, 2 * rounds, 3 * rounds - 1, 0.0);
        plans[p].push_back(short_packet(p, 3 * rounds, 1));
      end else begin
        stream(p, rounds, 2 * rounds - 1, 0.0);
        for (int r = rounds; r < 2 * rounds; r++)
          targets.cluster(r * PARTS + p, half(r), 40 / rounds, 4000);
      end
    end
    auto_read   = 1;
    cells_limit = 8;

    if (core) begin
      wait_header(header_gate, 4.0 * rounds * gate_ns(0));
      while (gth_win_valid !== 1'b1)
        @(negedge clk_core);
      core_reset_access($realtime + 2.0 * period_ns, 1);

      // Header-only gates wait for the first cycle after the reset
      for (int p = 0; p < PARTS; p++)
        for (int r = 4 * rounds; r < 5 * rounds; r++)
          plans[p].push_back(short_packet(p, r, 0, $realtime + 20.0 * period_ns));
      wait_window(4, 2000.0 * period_ns);
      wait_reader(2000.0 * period_ns);
      expect_access(requests, beats);
      for (int g = 0; g < WINDOW_GATES; g++)
        expect_empty(4, g);
      return;
    end

    wait_window(1, 4.0 * rounds * gate_ns(0));
    wait_reader(2000.0 * period_ns);
    if (!score.windows.exists(1))
      return;
    for (int g = 0; g < WINDOW_GATES; g++) begin
      int number = WINDOW_GATES + g;
      if (score.windows[1].lost[g])
        lost++;
      else if (score.gates.exists(number))
        if (score.windows[1].stored[g] != (score.gates[number].complete
                                            ? score.gates[number].keep(SCALE_RESET, FLOOR_RESET) : '0))
          error($sformatf("window 1 gate %0d record shows %032h, not what the window stored",
                          g, score.windows[1].stored[g]));
    end
    note($sformatf("window 1 sent %0d of %0d records lost, header of gate %0d accepted at %0.1f ns",
                   lost, WINDOW_GATES, header_gate,
                   score.gates.exists(header_gate) ? score.gates[header_gate].head_ns : 0.0));
    if (lost == 0 || lost == WINDOW_GATES)
      error($sformatf("bench: header of gate %0d did not reach the top while window 1 sent its records",
                      header_gate));
  endtask

  // --------------------------------------------------------------------------
  // Function faults of release 2.1
  // --------------------------------------------------------------------------

  // A window over its pool with one setting: each gate stores only cells
  // that the setting keeps and counts the others as dropped, and every slot
  // is taken
  function automatic void expect_pool(int window, setting_t used, setting_t others [$]);
    int total = 0;
    if (!score.windows.exists(window)) begin
      error($sformatf("window %0d sent no records", window));
      return;
    end
    for (int g = 0; g < WINDOW_GATES; g++) begin
      int           number  = window * WINDOW_GATES + g;
      logic [127:0] stored  = score.windows[window].stored[g];
      int           dropped = score.windows[window].dropped[g];
      logic [127:0] want;
      if (!score.gates.exists(number)) begin
        error($sformatf("gate %0d has no records to show its configuration", number));
        continue;
      end
      want = score.gates[number].keep(used.scale, used.floor);
      if ((stored & ~want) != '0 || $countones(stored) + dropped != $countones(want))
        error($sformatf("gate %0d stored %032h dropped %0d, scale %04h floor %0d keeps %0d cells %032h",
                        number, stored, dropped, used.scale, used.floor, $countones(want), want));
      foreach (others[i])
        if ($countones(score.gates[number].keep(others[i].scale, others[i].floor)) == $countones(want))
          error($sformatf("bench: gate %0d keeps as many cells with scale %04h floor %0d",
                          number, others[i].scale, others[i].floor));
      total += $countones(stored);
    end
    if (total != SLOTS)
      error($sformatf("window %0d stored %0d cells, and scale %04h floor %0d fills its pool",
                      window, total, used.scale, used.floor));
  endfunction

  // Configurations on consecutive beats (interface datasheet, section 6.2).
  // C1 (scale 0, floor 4,096) reaches the top before any header and is
  // active at once, so every trained gate keeps all of its bins and windows
  // 1 and 2 fill their pools. Port 0 starts each window first, and ports 1
  // to 3 start it 300, 900 and 1,500 ns later. Right after port 0's last
  // beat of window 1 it sends C2 and C3 and then its gate of window 2, all
  // on consecutive beats. The highest window at the top is 1, so C2 is
  // stamped E = 3 and pending, and C3 is held and stamped E = 5 when C2
  // becomes active: windows 3 and 4 use C2 and windows 5 on use C3. Right
  // after port 0's last beat of window 5 it sends D2, D3 and D4 in the same
  // way. D2 is stamped E = 7, D3 is held and D4 replaces it and is stamped
  // E = 9, so windows 7 and 8 use D2 and window 9 uses D4. Every setting has
  // scale 0 and keeps the bins whose sum passes its floor, and five target
  // amplitudes tell the settings apart.
  task automatic config_pair(real start);
    int       rounds     = WINDOW_GATES / PARTS;
    int       levels [$] = '{3400, 6000, 9000, 12500, 16000};
    int       stamps [6] = '{NONE, 3, 5, 7, NONE, 9};
    setting_t c1         = '{16'h0000, 22'd4096};
    setting_t c2         = '{16'h0000, 22'd75000};
    setting_t c3         = '{16'h0000, 22'd600000};
    setting_t d2         = '{16'h0000, 22'd376000};
    setting_t d3         = '{16'h0000, 22'd1140000};
    setting_t d4         = '{16'h0000, 22'd860000};
    real      lag [PARTS];

    lag = '{0.0, 300.0, 900.0, 1500.0};
    plans[0].push_back(config_packet(c1.scale, c1.floor, 1, start));
    stream(0, 0, 2 * rounds - 1, 0.0);
    plans[0].push_back(config_packet(c2.scale, c2.floor));
    plans[0].push_back(config_packet(c3.scale, c3.floor));
    stream(0, 2 * rounds, 6 * rounds - 1, 0.0);
    plans[0].push_back(config_packet(d2.scale, d2.floor));
    plans[0].push_back(config_packet(d3.scale, d3.floor));
    plans[0].push_back(config_packet(d4.scale, d4.floor));
    stream(0, 6 * rounds, 10 * rounds - 1, 0.0);
    for (int p = 1; p < PARTS; p++)
      stream(p, 0, 10 * rounds - 1, start + lag[p] * period_ns);
    for (int p = 0; p < PARTS; p++)
      for (int r = rounds; r < 10 * rounds; r++)
        mixed(r * PARTS + p, half(r), 12, levels);
    auto_read   = 1;
    cells_limit = 8;

    for (int w = 0; w <= 9; w++)
      wait_window(w, 3.0 * rounds * gate_ns(0));
    wait_reader(4000.0 * period_ns);

    if (score.configs.size() != 6) begin
      error($sformatf("bench: %0d configurations seen, six sent", score.configs.size()));
    end else begin
      if (!score.configs[0].direct)
        error("bench: C1 did not reach the top before the headers");
      if (!score.configs[4].dropped)
        error("bench: D3 was not replaced by D4 in the model");
      for (int k = 1; k < 6; k++)
        if (stamps[k] != NONE && (score.configs[k].e_lo != stamps[k] || score.configs[k].e_hi != stamps[k]))
          error($sformatf("bench: configuration %0d stamped for window %0d to %0d, not window %0d",
                          k, score.configs[k].e_lo, score.configs[k].e_hi, stamps[k]));
    end
    for (int w = 1; w <= 2; w++)
      expect_pool(w, c1, '{c2, c3});
    for (int g = 0; g < WINDOW_GATES; g++) begin
      for (int w = 3; w <= 4; w++)
        expect_setting(w, g, c2, '{c1, c3});
      for (int w = 5; w <= 6; w++)
        expect_setting(w, g, c3, '{c1, c2});
      for (int w = 7; w <= 8; w++)
        expect_setting(w, g, d2, '{c3, d3, d4});
      expect_setting(9, g, d4, '{c3, d2, d3});
    end
  endtask

  // Sets the ingest clocks to rise first at the given times (in ns at a
  // core period of 1 ns) and every ingest period after them, from three
  // periods on. Each clock stays low longer once.
  task automatic ingest_phases(real first_edge [PARTS]);
    real latest = 0.0;
    for (int p = 0; p < PARTS; p++) begin
      real edge_ns = first_edge[p] * period_ns;
      real periods = $ceil(($realtime + 3.0 * ing_period[p] - edge_ns) / ing_period[p]);
      ing_rise_at[p] = edge_ns + periods * ing_period[p];
      if (ing_rise_at[p] > latest)
        latest = ing_rise_at[p];
    end
    wait_until(latest + ing_period[0]);
  endtask

  // A window whose set is reclaimed before its first record (interface
  // datasheet, section 6.1). Every port sends its gates of window W in full.
  // Port 0 then sends header-only packets with port 1's gate numbers in
  // place of its gates of W+1, which it discards and so keeps its training,
  // and ports 1 to 3 end their gates of W+1 at their headers, so their
  // headers of W+2 have no training data. Port 0's header of W+2 has
  // training data and reclaims the set before, as or after window W becomes
  // readable. It follows the last beat of W by a delay swept from 2 to 40 ns
  // in steps of one ingest cycle and on to 48 + 2 x BITMAP_GATES ns in steps
  // of two, and each W+2 is the next W. Ports 1 to 3 start W+2 in the ingest
  // cycle of port 0, the one before or the one after, in seven patterns in
  // turn, so that their last beats of the next W come before, with or after
  // port 0's. A window reclaimed before its first record sends none, a record
  // is lost only when read after the reclaim and every later one is lost
  // too, and every record carries its own window's number and, unless lost,
  // what the window stored. The sweep must give windows without records,
  // windows with lost records and whole ones. It runs with the ingest clocks
  // rising first at 1.50, 1.75, 2.00 and 2.25 ns on windows of set 1, and
  // after a core reset at 1.528, 1.071, 1.707 and 2.330 ns on windows of set
  // 0. Its first W on set 1 is the input of the fault report: every port has
  // trained in window 0, ports 1 and 2 end window 1 one ingest cycle after
  // ports 0 and 3, ports 1 to 3 start window 3 at once after their
  // header-only packets, and port 0's header of gate 12 (at 16, gate 24)
  // follows its last beat by 10 ns. It reaches the top in the core cycle
  // after window 1 becomes readable, before the first record, and window 1
  // must send none.
  task automatic reclaim_unsent(real start);
    real first_a [PARTS] = '{1.50, 1.75, 2.00, 2.25};
    real first_b [PARTS] = '{1.528, 1.071, 1.707, 2.330};
    unsent_sweep(start, first_a, 1, 10);
    wait_idle();
    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
    wait_until($realtime + 300.0 * period_ns);
    targets = new;
    unsent_sweep($realtime, first_b, 2, 0);
  endtask

  function automatic real end_of(int gate);
    return score.gates.exists(gate) ? score.gates[gate].end_ns : 0.0;
  endfunction

  task automatic unsent_sweep(real start, real first_edge [PARTS], int first, int lead);
    int    rounds     = WINDOW_GATES / PARTS;
    int    levels [$] = '{3400, 6000, 11000, 16000};
    // Ingest cycle in which each port starts W+2 against port 0's, one
    // pattern after another
    int    order [7][PARTS] = '{'{0, -1, -1, -1}, '{0, 0, -1, -1}, '{0, -1, 0, -1},
                                '{0, -1, -1, 0}, '{0, 0, 0, 0}, '{0, 0, 0, -1},
                                '{0, 1, -1, -1}};
    real   phase [PARTS];
    real   first_shift [PARTS] = '{0.0, 2.0, 2.0, 0.0};
    int    delays [$];
    int    none       = 0;
    int    whole      = 0;
    int    partial    = 0;
    int    last;
    packet pkt;

    ingest_phases(first_edge);
    for (int p = 0; p < PARTS; p++) begin
      phase[p] = first_edge[p] - first_edge[0];
      while (phase[p] < 0.0)
        phase[p] += 2.0;
    end
    if (start < $realtime)
      start = $realtime;
    if (lead > 0)
      delays.push_back(lead);
    for (int d = 2; d <= 40; d += 2)
      delays.push_back(d);
    for (int d = 44; d <= 48 + 2 * WINDOW_GATES; d += 4)
      delays.push_back(d);
    last = first + 2 * delays.size();

    // Windows 0 to first in full from every port, ports 1 and 2 one
    // ingest cycle later before the first W on set 1. The full gates of
    // each port put their targets in alternate halves, so no gate trains on
    // targets.
    for (int p = 0; p < PARTS; p++) begin
      int full = 0;
      stream(p, 0, (first + 1) * rounds - 1, start + ((lead > 0) ? first_shift[p] * period_ns : 0.0));
      for (int r = 0; r < (last + 1) * rounds; r++)
        if (r / rounds <= first || (r / rounds - first) % 2 == 0) begin
          mixed(r * PARTS + p, 64 * (full % 2), 8, levels);
          full++;
        end
    end
    auto_read   = 1;
    cells_limit = 4;

    for (int k = 0; k < delays.size(); k++) begin
      int  w      = first + 2 * k;
      real latest = 0.0;
      real resume;

      // Every port's packets of W+1 follow its gates of W at once
      wait_header(w * rounds * PARTS, 3.0 * rounds * gate_ns(0));
      for (int p = 0; p < PARTS; p++)
        for (int r = (w + 1) * rounds; r < (w + 2) * rounds; r++) begin
          pkt = short_packet(p, r, 0);
          if (p == 0)
            pkt.header_gate = 24'(r * PARTS + 1);
          plans[p].push_back(pkt);
        end

      // Port 0's gates of W+2 follow the last beat of W by the delay, from
      // port 0's own last beat in the first W on set 1, and from the latest
      // port's otherwise
      for (int p = 0; p < PARTS; p++) begin
        int number = (w + 1) * WINDOW_GATES - PARTS + p;
        wait_ended(number, 2.0 * rounds * gate_ns(0));
        if (!score.gates.exists(number))
          return;
        if (score.gates[number].end_ns > latest && (k > 0 || lead == 0 || p == 0))
          latest = score.gates[number].end_ns;
      end
      resume = latest + delays[k] * period_ns - 1.001 * period_ns;
      stream(0, (w + 2) * rounds, (w + 3) * rounds - 1, resume);

      // Ports 1 to 3 start W+2 at once after the first W on set 1, and
      // otherwise each in the ingest cycle of port 0 (order 0), the one
      // before (-1) or the one after (1)
      for (int p = 1; p < PARTS; p++)
        stream(p, (w + 2) * rounds, (w + 3) * rounds - 1,
               (k == 0 && lead > 0) ? 0.0
               : resume + (phase[p] + 2.0 * order[k % 7][p]) * period_ns);
    end
    wait_window(last, 3.0 * rounds * gate_ns(0));
    wait_reader(2000.0 * period_ns);

    // What each delay gave
    for (int k = 0; k < delays.size(); k++) begin
      int    w      = first + 2 * k;
      int    lost   = 0;
      int    head   = (w + 2) * rounds * PARTS;
      int    tail   = (w + 1) * WINDOW_GATES - PARTS;
      real   latest = 0.0;
      string what;
      for (int g = 0; g < WINDOW_GATES; g++)
        if (score.gates.exists(w * WINDOW_GATES + g))
          if (score.gates[w * WINDOW_GATES + g].end_ns > latest)
            latest = score.gates[w * WINDOW_GATES + g].end_ns;
      if (!score.gates.exists(head) || !score.gates.exists(tail) || !score.gates[tail].complete) begin
        error($sformatf("bench: gates %0d and %0d were not sent", tail, head));
        continue;
      end
      if (!score.windows.exists(w)) begin
        none++;
        what = "sent no records";
      end else begin
        for (int g = 0; g < WINDOW_GATES; g++)
          lost += score.windows[w].lost[g];
        if (lost == 0)
          whole++;
        else
          partial++;
        what = $sformatf("sent %0d records, %0d of them lost", WINDOW_GATES, lost);
      end
      note($sformatf("ports 1 to 3 end window %0d %0.2f, %0.2f and %0.2f ns after port 0, header of gate %0d %0.2f ns after the last beat: window %0d %s",
                     w, end_of(tail + 1) - end_of(tail), end_of(tail + 2) - end_of(tail),
                     end_of(tail + 3) - end_of(tail), head, score.gates[head].head_ns - latest, w, what));
      if (score.windows.exists(w + 1))
        error($sformatf("window %0d sent records, and every port skipped it or ended its gates at the header", w + 1));
    end
    if (none == 0 || whole == 0 || partial == 0)
      error($sformatf("bench: the delays gave %0d windows without records, %0d whole and %0d with lost records",
                      none, whole, partial));
    if (lead > 0 && score.windows.exists(first))
      error($sformatf("window %0d sent records, and port 0's header of gate %0d reclaimed its set before the first",
                      first, (first + 2) * rounds * PARTS));
  endtask

  // rst_ingp_n low from a delay after the header of a gate is accepted
  task automatic reset_at_header(int p, int gate, real delay_ns, real length_ns);
    fork
      begin
        while (!score.gates.exists(gate))
          @(negedge clk_core);
        wait_until(align(score.gates[gate].head_ns + delay_ns));
        assert_ing_reset(p, length_ns);
      end
    join_none
  endtask

  // An ingest reset just after a gate header (functional specification,
  // section 6). Window 0 comes from all four ports together. In every later
  // window ports 0 to 2 send their gates in full at once. Port 3 sends its
  // gate of a window 400 ns later, or at BITMAP_GATES = 16 its first gate
  // of the window 200 ns later and its second 400 ns later, and has
  // rst_ing3_n low for 10 ns from a delay after that header, the delay from
  // 1 to 40 ns in steps of 3 ns. Port 3 then sends the rest of its packet,
  // which is discarded, and nothing more until the next window. The reset
  // may empty the header from the partition's FIFO before it reaches the
  // top, and the window must still become readable within the delivery
  // allowance D = 100 ns after its last beat, with port 3's gate of it
  // empty, and be read in full. In every other case the header follows a
  // full gate of port 3 at once instead, behind that gate's end record in
  // the FIFO, which holds it back for some 50 ns: at BITMAP_GATES = 8 port 3
  // sends its gate of the window before in full, 400 ns late, and at 16 its
  // first gate of the window, 400 ns late. Port 3 offers its next beat in
  // the first cycle after each reset.
  task automatic reset_after_header(real start);
    int    rounds     = WINDOW_GATES / PARTS;
    int    levels [$] = '{3400, 6000, 11000, 16000};
    int    beats      = first_beats;
    int    last_p     = PARTS - 1;
    real   allowance  = 100.0 * period_ns;
    int    delays [$];
    int    cut_gate [int];
    int    cut_delay [int];
    int    windows;
    int    w;
    packet pkt;

    for (int d = 1; d <= 40; d += 3)
      delays.push_back(d);

    // Port 3's gates, window by window
    stream(last_p, 0, rounds - 1, start);
    w = 1;
    foreach (delays[k]) begin
      bit behind = (k % 2 == 1);
      if (behind && rounds == 1) begin
        plans[last_p].push_back(gate_packet(last_p, w, start + w * gate_ns(0) + 400.0 * period_ns));
        w++;
      end
      for (int r = w * rounds; r < (w + 1) * rounds - 1; r++)
        plans[last_p].push_back(gate_packet(last_p, r, start + r * gate_ns(0)
                                            + (behind ? 400.0 : 200.0) * period_ns));
      pkt = gate_packet(last_p, (w + 1) * rounds - 1,
                        behind ? 0.0 : start + ((w + 1) * rounds - 1) * gate_ns(0) + 400.0 * period_ns);
      pkt.samples = BEATS_PER_GATE - 64;
      plans[last_p].push_back(pkt);
      cut_gate[w]  = pkt.gate;
      cut_delay[w] = delays[k];
      reset_at_header(last_p, pkt.gate, delays[k] * period_ns, 10.0 * period_ns);
      w++;
    end
    windows = w - 1;
    for (int p = 0; p < last_p; p++)
      stream(p, 0, (windows + 1) * rounds - 1, start);
    for (int p = 0; p < PARTS; p++)
      for (int r = rounds; r < (windows + 1) * rounds; r++)
        mixed(r * PARTS + p, half(r), 8, levels);
    auto_read   = 1;
    cells_limit = SLOTS;

    // Each window readable within D of its last beat
    for (int v = 1; v <= windows; v++) begin
      real last = 0.0;
      for (int g = 0; g < WINDOW_GATES; g++) begin
        int number = v * WINDOW_GATES + g;
        if (cut_gate.exists(v) && number == cut_gate[v])
          continue;
        wait_ended(number, 3.0 * rounds * gate_ns(0));
        if (score.gates.exists(number))
          if (score.gates[number].end_ns > last)
            last = score.gates[number].end_ns;
      end
      wait_until(last + allowance + 0.5 * period_ns);
      if (!score.windows.exists(v) || score.windows[v].announced_ns > last + allowance) begin
        if (cut_gate.exists(v))
          error($sformatf("window %0d not readable %0.0f ns after its last beat, rst_ing3_n %0d ns after the header of gate %0d",
                          v, allowance, cut_delay[v], cut_gate[v]));
        else
          error($sformatf("window %0d not readable %0.0f ns after its last beat", v, allowance));
      end
    end
    wait_reader(4000.0 * period_ns);

    for (int v = 1; v <= windows; v++) begin
      expect_whole(v, RESET_SETTING);
      expect_gathered(v);
      if (score.windows.exists(v) && cut_gate.exists(v) && score.gates.exists(cut_gate[v]))
        note($sformatf("window %0d readable %0.1f ns after the last beat of port 0, rst_ing3_n %0d ns after the header of gate %0d",
                       v, score.windows[v].announced_ns - end_of((v + 1) * WINDOW_GATES - PARTS),
                       cut_delay[v], cut_gate[v]));
    end
    if (first_beats - beats != delays.size())
      error($sformatf("bench: port 3 offered a beat in the first cycle after %0d of its %0d resets",
                      first_beats - beats, delays.size()));
  endtask

  // An ingest reset while the header of a partition's first gate of a
  // window is on its way out of the partition (functional specification,
  // section 6). Ports 0 to 2 send every gate in full at once. Port 3 sends
  // only its first gate of each window after window 0, 200 ns late, and has
  // rst_ing3_n low for 10 ns from a delay after that header, the delay from
  // 1 to 8 ns in steps of 0.5 ns and then 10, 15, 20, 30 and 40 ns. Port 3
  // then sends the rest of its packet, which is discarded, and nothing more
  // of that window. Depending on the delay the header is dropped with the
  // partition's FIFO, reaches the top just after stat_live falls, or before.
  // At BITMAP_GATES = 16 the window must not wait for port 3's second gate,
  // which the engine never sends: every window becomes readable within the
  // delivery allowance D = 100 ns after the last beat of ports 0 to 2, with
  // port 3's gates of it empty, and is read in full.
  task automatic reset_first_gate(real start);
    int    rounds     = WINDOW_GATES / PARTS;
    int    levels [$] = '{3400, 6000, 11000, 16000};
    int    beats      = first_beats;
    int    last_p     = PARTS - 1;
    real   allowance  = 100.0 * period_ns;
    real   delays [$];
    int    cut_gate [int];
    real   cut_delay [int];
    int    windows;
    int    w;
    packet pkt;

    for (real d = 1.0; d <= 8.0; d += 0.5)
      delays.push_back(d);
    delays.push_back(10.0);
    delays.push_back(15.0);
    delays.push_back(20.0);
    delays.push_back(30.0);
    delays.push_back(40.0);

    // Port 3's first gate of each window, cut by the reset
    stream(last_p, 0, rounds - 1, start);
    w = 1;
    foreach (delays[k]) begin
      pkt = gate_packet(last_p, w * rounds, start + (w * rounds) * gate_ns(0) + 200.0 * period_ns);
      pkt.samples = BEATS_PER_GATE - 64;
      plans[last_p].push_back(pkt);
      cut_gate[w]  = pkt.gate;
      cut_delay[w] = delays[k];
      reset_at_header(last_p, pkt.gate, delays[k] * period_ns, 10.0 * period_ns);
      w++;
    end
    windows = w - 1;
    for (int p = 0; p < last_p; p++)
      stream(p, 0, (windows + 1) * rounds - 1, start);
    for (int p = 0; p < PARTS; p++)
      for (int r = rounds; r < (windows + 1) * rounds; r++)
        mixed(r * PARTS + p, half(r), 8, levels);
    auto_read   = 1;
    cells_limit = SLOTS;

    // Each window readable within D of the last beat of ports 0 to 2
    for (int v = 1; v <= windows; v++) begin
      real last = 0.0;
      for (int g = 0; g < WINDOW_GATES; g++) begin
        int number = v * WINDOW_GATES + g;
        if (g % PARTS == last_p)
          continue;
        wait_ended(number, 3.0 * rounds * gate_ns(0));
        if (score.gates.exists(number))
          if (score.gates[number].end_ns > last)
            last = score.gates[number].end_ns;
      end
      wait_until(last + allowance + 0.5 * period_ns);
      if (!score.windows.exists(v) || score.windows[v].announced_ns > last + allowance)
        error($sformatf("window %0d not readable %0.0f ns after its last beat, rst_ing3_n %0.1f ns after the header of gate %0d",
                        v, allowance, cut_delay[v], cut_gate[v]));
    end
    wait_reader(4000.0 * period_ns);

    for (int v = 1; v <= windows; v++) begin
      expect_whole(v, RESET_SETTING);
      expect_gathered(v);
    end
    if (first_beats - beats != delays.size())
      error($sformatf("bench: port 3 offered a beat in the first cycle after %0d of its %0d resets",
                      first_beats - beats, delays.size()));
  endtask

  // --------------------------------------------------------------------------
  // Window number wrap
  // --------------------------------------------------------------------------

  // Headers start in the last window before the gate number wraps. A
  // configuration follows the first gate of port 0, so it is stamped in that
  // window for window 1 after the wrap. The other gates of that window start
  // after the bus has settled and must still use the reset configuration.
  task automatic test_wrap();
    setting_t new_setting = '{16'h0800, 22'd4096};
    int       levels [$] = '{3400, 6000, 11000, 16000};
    int       shift  = (1 << GATE_BITS) - WINDOW_GATES;
    int       wrap   = 1 << (GATE_BITS - $clog2(WINDOW_GATES));
    int       rounds = 3 * WINDOW_GATES / PARTS;

    stream(0, 0, 0, t0, shift);
    plans[0].push_back(config_packet(new_setting.scale, new_setting.floor));
    stream(0, 1, rounds - 1, t0 + gate_ns(0) + 150.0 * period_ns, shift);
    for (int p = 1; p < PARTS; p++)
      stream(p, 0, rounds - 1, t0 + (400.0 + 10.0 * p) * period_ns, shift);
    for (int r = 1; r < rounds; r++)
      for (int p = 0; p < PARTS; p++)
        mixed(r * PARTS + p, half(r), 12, levels);
    cells_limit = SLOTS;

    for (int w = wrap - 1; w <= wrap + 1; w++)
      wait_window(w, 4.0 * gate_ns(0) * WINDOW_GATES / PARTS);
    wait_reader(4000.0 * period_ns);

    if (score.configs.size() != 1 || score.configs[0].e_lo != wrap + 1
        || score.configs[0].e_hi != wrap + 1)
      error("bench: the configuration was not stamped for window 1 after the wrap alone");
    for (int w = wrap - 1; w <= wrap + 1; w++) begin
      for (int g = 0; g < WINDOW_GATES; g++) begin
        int number = w * WINDOW_GATES + g;
        if (number - shift < PARTS)
          expect_empty(w, g);
        else if (w > wrap)
          expect_setting(w, g, new_setting, '{RESET_SETTING});
        else
          expect_setting(w, g, RESET_SETTING, '{new_setting});
      end
      if ((w + 1) * WINDOW_GATES - shift > PARTS)
        expect_gathered(w);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan enable
  // --------------------------------------------------------------------------

  // With scan_en high every clock gate passes its clock, whatever its
  // enable, and the flops behind the gates take whatever their inputs hold.
  // The ports carry no meaning then, so the phase is left unjudged and ends
  // with a reset of every domain, after which two gates must be stored.
  task automatic test_scan();
    real start;
    wait_until(t0);
    judge          = 0;
    records_judged = 0;
    scan_en        = 1'b1;
    repeat (4)
      @(posedge clk_core);
    if (gates_bound == 0)
      error("bench: no clock gate to judge, the gate checks are not bound");
    for (int n = 0; n < 40; n++) begin
      @(posedge clk_core);
      #(0.25 * period_ns);
      -> gates_sampled;
    end
    #(0.1 * period_ns);
    note($sformatf("%0d clock gates sampled %0d times in all with scan_en high", gates_bound, gates_judged));
    @(negedge clk_core);
    scan_en = 1'b0;

    start = $realtime + 20.0 * period_ns;
    for (int p = 0; p < PARTS; p++)
      ing_reset(p, start, 30.0 * period_ns);
    core_reset(start, 30.0 * period_ns);
    wait_until(align(start) + 0.5 * period_ns);
    hold_known     = 0;
    judge          = 1;
    records_judged = 1;

    start = start + 300.0 * period_ns;
    for (int p = 0; p < PARTS; p++) begin
      stream(p, 0, 1, start + 4.0 * p * period_ns);
      targets.cluster(PARTS + p, 0, 16, 4000);
    end
    cells_limit = 8;
    wait_window(1, 4.0 * gate_ns(0));
    wait_reader(2000.0 * period_ns);
    if (!score.windows.exists(1) || score.windows[1].stored[0] == '0)
      error("window 1 stored no cell after the scan phase");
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
    judge          = 1;
    records_judged = 1;
    #(align(40.0 * period_ns) - $realtime);
    rst_core_n = 1'b1;
    for (int p = 0; p < PARTS; p++)
      rst_ing_n[p] = 1'b1;
    core_reset_ns = $realtime;
    started = 1;

    case (test_name)
      "workload":           test_workload();
      "skew":               test_skew();
      "spread":             test_spread();
      "reset_ing":          test_reset_ing();
      "reset_core":         test_reset_core();
      "config":             test_config();
      "dense":              test_dense();
      "late_reader":        test_late_reader();
      "vectors":            test_vectors();
      "ratio":              test_ratio();
      "handoff":            test_handoff();
      "reclaim":            test_reclaim();
      "scan":               test_scan();
      "early_end":          test_early_end();
      "race":               test_race();
      "race_at_once":       test_race_at_once();
      "wrap":               test_wrap();
      "all_short":          all_short(t0);
      "short_pause":        short_at_once(t0, 1);
      "short_pause_wide":   short_at_once(t0, 1, 0, 1);
      "skip_short":         skip_short(t0);
      "ingest_resets":      ingest_resets(t0);
      "lost_records":       lost_records(t0);
      "race_at_once_core":  short_at_once(t0, 0, 2);
      "short_pause_core":   short_at_once(t0, 1, 1);
      "all_short_core":     all_short(t0, 1);
      "skip_short_core":    skip_short(t0, 1);
      "ingest_resets_core": ingest_resets(t0, 1);
      "lost_records_core":  lost_records(t0, 1);
      "config_pair":        config_pair(t0);
      "reclaim_unsent":     reclaim_unsent(t0);
      "reset_after_header": reset_after_header(t0);
      "reset_first_gate":   reset_first_gate(t0);
      default:              error($sformatf("unknown test %s", test_name));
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
    if (ends_judged > 0)
      $display("NOTE  %0d end records with kept cells matched the cells sent", ends_judged);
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

  // Watchdog. The runs of the functional change take twice as long at
  // BITMAP_GATES = 16.
  function automatic real watchdog_cycles();
    case (test_name)
      "handoff", "reclaim", "dense", "skew":
        return 60000.0;
      "spread", "vectors", "reset_ing", "late_reader":
        return 80000.0;
      "config":
        return 110000.0;
      "reset_core":
        return 90000.0 * WINDOW_GATES / PARTS;
      "race_at_once", "all_short", "short_pause", "short_pause_wide", "skip_short",
      "ingest_resets", "lost_records", "race_at_once_core", "short_pause_core",
      "all_short_core", "skip_short_core", "ingest_resets_core", "lost_records_core":
        return 60000.0 * WINDOW_GATES / PARTS;
      "config_pair":
        return 60000.0 * WINDOW_GATES / PARTS;
      "reset_after_header":
        return 120000.0 * WINDOW_GATES / PARTS;
      "reset_first_gate":
        return 160000.0 * WINDOW_GATES / PARTS;
      "reclaim_unsent":
        return 300000.0 * WINDOW_GATES / PARTS;
      default:
        return 40000.0;
    endcase
  endfunction

  initial begin
    wait (started);
    #(watchdog_cycles() * period_ns);
    error("watchdog: run did not end");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
