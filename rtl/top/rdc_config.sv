// ============================================================================
// rdc_config.sv  Active and pending configuration and the partition bus
// ============================================================================

module rdc_config #(
  parameter int WINDOW_GATES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             record_valid,
  input  logic [15:0]      record_scale,
  input  logic [21:0]      record_floor,
  input  logic [3:0]       head_valid,
  input  logic [3:0][23:0] head_gate,
  input  logic [3:0]       live,
  output logic             cfg_toggle,
  output logic [15:0]      cfg_scale,
  output logic [21:0]      cfg_floor,
  output logic             cfg_next_valid,
  output logic [15:0]      cfg_next_scale,
  output logic [21:0]      cfg_next_floor,
  output logic [21:0]      cfg_next_window
);

  // Window numbers are compared modulo 2^WIDTH, so they may wrap
  localparam int SHIFT = $clog2(WINDOW_GATES);
  localparam int WIDTH = rdc_pkg::GATE_BITS - SHIFT;

  function automatic logic later_or_equal(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] difference;
    difference = a - b;
    return ~difference[WIDTH-1];
  endfunction

  // ==========================================================================
  // Highest delivered window
  // ==========================================================================

  logic                  event_clk;
  logic [3:0]            event_valid;
  logic [3:0][WIDTH-1:0] event_window;

  rdc_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (|head_valid),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      event_valid <= '0;
    else
      event_valid <= head_valid;

  always_ff @(posedge event_clk)
    for (int p = 0; p < 4; p++)
      event_window[p] <= head_gate[p][rdc_pkg::GATE_BITS-1:SHIFT];

  // Pairwise maximum over two cycles
  logic                  pair_clk;
  logic [1:0]            pair_valid;
  logic [1:0]            pair_first;
  logic [1:0][WIDTH-1:0] pair_window;
  logic                  best_clk;
  logic                  best_valid;
  logic                  best_first;
  logic [WIDTH-1:0]      best_window;

  always_comb
    for (int i = 0; i < 2; i++)
      pair_first[i] = event_valid[2*i]
                      & (~event_valid[2*i+1] | later_or_equal(event_window[2*i], event_window[2*i+1]));

  rdc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (|event_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      pair_valid <= '0;
    else
      for (int i = 0; i < 2; i++)
        pair_valid[i] <= event_valid[2*i] | event_valid[2*i+1];

  always_ff @(posedge pair_clk)
    for (int i = 0; i < 2; i++)
      pair_window[i] <= pair_first[i] ? event_window[2*i] : event_window[2*i+1];

  assign best_first = pair_valid[0] & (~pair_valid[1] | later_or_equal(pair_window[0], pair_window[1]));

  rdc_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (|pair_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      best_valid <= 1'b0;
    else
      best_valid <= |pair_valid;

  always_ff @(posedge best_clk)
    best_window <= best_first ? pair_window[0] : pair_window[1];

  // Highest window so far
  logic             highest_seen;
  logic [WIDTH-1:0] highest;

  always_ff @(posedge clk)
    if (!rst_n) begin
      highest_seen <= 1'b0;
      highest      <= '0;
    end else if (best_valid && (!highest_seen || later_or_equal(best_window, highest))) begin
      highest_seen <= 1'b1;
      highest      <= best_window;
    end

  // ==========================================================================
  // Pending and active configuration
  // ==========================================================================

  // The stamp waits four cycles so that the highest window includes every
  // header that reached the top up to the cycle of the configuration record.
  // Each record's values move along with it, because a second record can
  // arrive before the first one's stamp.
  logic [3:0]       stamp_delay;
  logic [3:0]       record_clk;
  logic [3:0][15:0] record_scale_q;
  logic [3:0][21:0] record_floor_q;
  logic             stamp;
  logic [15:0]      stamp_scale;
  logic [21:0]      stamp_floor;

  always_ff @(posedge clk)
    if (!rst_n)
      stamp_delay <= '0;
    else
      stamp_delay <= {stamp_delay[2:0], record_valid};

  rdc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk[0])
  );

  always_ff @(posedge record_clk[0]) begin
    record_scale_q[0] <= record_scale;
    record_floor_q[0] <= record_floor;
  end

  for (genvar k = 1; k < 4; k++) begin : g_record
    rdc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (stamp_delay[k-1]),
      .test_enable (scan_en),
      .gated_clk   (record_clk[k])
    );

    always_ff @(posedge record_clk[k]) begin
      record_scale_q[k] <= record_scale_q[k-1];
      record_floor_q[k] <= record_floor_q[k-1];
    end
  end

  assign stamp       = stamp_delay[3];
  assign stamp_scale = record_scale_q[3];
  assign stamp_floor = record_floor_q[3];

  // Held configuration
  // A record that arrives while a configuration is pending or about to be
  // advanced is held, because a partition may already have applied the
  // pending one. A later record replaces the held one.
  logic        held_clk;
  logic        held_valid;
  logic [15:0] held_scale;
  logic [21:0] held_floor;
  logic        hold_record;
  logic        arm_record;
  logic        promote;
  logic [1:0]  advance_delay;
  logic        advance;
  logic        pending_valid;

  // Until a header has reached the top after a core reset, there is no
  // window to stamp against. Window numbers compared modulo their width could
  // then leave a stamp far behind the engines, so the record becomes active
  // at once. Every partition's first gate after the reset keeps nothing.
  logic direct_record;

  assign hold_record   = stamp & (pending_valid | held_valid);
  assign arm_record    = stamp & highest_seen & ~pending_valid & ~held_valid;
  assign direct_record = stamp & ~highest_seen & ~pending_valid & ~held_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      held_valid <= 1'b0;
    else if (hold_record)
      held_valid <= 1'b1;
    else if (advance)
      held_valid <= 1'b0;

  rdc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold_record),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_scale <= stamp_scale;
    held_floor <= stamp_floor;
  end

  // The held record advances two cycles after the promotion, so that the
  // highest window includes the headers that completed the promotion.
  always_ff @(posedge clk)
    if (!rst_n)
      advance_delay <= '0;
    else
      advance_delay <= {advance_delay[0], promote & (held_valid | stamp)};

  assign advance = advance_delay[1];

  // Pending configuration and the partitions that reached its window
  logic             pending_clk;
  logic [15:0]      pending_scale;
  logic [21:0]      pending_floor;
  logic [WIDTH-1:0] pending_window;
  logic [3:0]       reached;
  logic [3:0]       event_reached;

  always_comb
    for (int p = 0; p < 4; p++)
      event_reached[p] = event_valid[p] & later_or_equal(event_window[p], pending_window);

  assign promote = pending_valid & (&(reached | ~live));

  always_ff @(posedge clk)
    if (!rst_n) begin
      pending_valid <= 1'b0;
      reached       <= '0;
    end else if (arm_record || advance) begin
      pending_valid <= 1'b1;
      reached       <= '0;
    end else begin
      pending_valid <= pending_valid & ~promote;
      reached       <= reached | event_reached;
    end

  rdc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (arm_record | advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk)
    if (!rst_n) begin
      pending_scale  <= rdc_pkg::SCALE_RESET;
      pending_floor  <= rdc_pkg::FLOOR_RESET;
      pending_window <= '0;
    end else begin
      pending_scale  <= advance ? held_scale : stamp_scale;
      pending_floor  <= advance ? held_floor : stamp_floor;
      pending_window <= highest + WIDTH'(2);
    end

  // Active configuration
  logic        active_clk;
  logic [15:0] active_scale;
  logic [21:0] active_floor;

  rdc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (promote | direct_record | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk)
    if (!rst_n) begin
      active_scale <= rdc_pkg::SCALE_RESET;
      active_floor <= rdc_pkg::FLOOR_RESET;
    end else if (direct_record) begin
      active_scale <= stamp_scale;
      active_floor <= stamp_floor;
    end else begin
      active_scale <= pending_scale;
      active_floor <= pending_floor;
    end

  // ==========================================================================
  // Partition bus
  // ==========================================================================

  // The bus copies the state at most once in 16 cycles. It starts dirty, so
  // the toggle moves once after every core reset.
  logic       dirty;
  logic [3:0] hold;
  logic       copy;
  logic       bus_clk;

  assign copy = dirty & (hold == 4'd0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      dirty <= 1'b1;
      hold  <= 4'd0;
    end else begin
      dirty <= stamp | promote | advance | (dirty & ~copy);
      if (copy)
        hold <= 4'd15;
      else if (hold != 4'd0)
        hold <= hold - 4'd1;
    end

  rdc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (copy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk)
    if (!rst_n) begin
      cfg_toggle      <= 1'b0;
      cfg_scale       <= rdc_pkg::SCALE_RESET;
      cfg_floor       <= rdc_pkg::FLOOR_RESET;
      cfg_next_valid  <= 1'b0;
      cfg_next_scale  <= rdc_pkg::SCALE_RESET;
      cfg_next_floor  <= rdc_pkg::FLOOR_RESET;
      cfg_next_window <= '0;
    end else begin
      cfg_toggle      <= ~cfg_toggle;
      cfg_scale       <= active_scale;
      cfg_floor       <= active_floor;
      cfg_next_valid  <= pending_valid;
      cfg_next_scale  <= pending_scale;
      cfg_next_floor  <= pending_floor;
      cfg_next_window <= 22'(pending_window);
    end

endmodule
