// ============================================================================
// reset_xcheck_tb.sv  Control outputs known after reset, from an X start
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // --------------------------------------------------------------------------
  // Run plan in core cycles
  // --------------------------------------------------------------------------

  // Every synchronized reset has acted 16 core cycles after the pins fall
  // (core reset, output reset hold and the output domain's two stages), so
  // the outputs are sampled from there, through the release and beyond.
  localparam int RESET_CYCLES = 48;
  localparam int CHECK_FROM   = 16;
  localparam int REQUEST_AT   = 160;
  localparam int REQUESTS     = 6;
  localparam int CYCLES       = 400;
  localparam int PARTS        = 4;
  localparam int SIGNALS      = 11;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic             clk_core   = 1'b0;
  logic [PARTS-1:0] clk_ing    = '0;
  logic             rst_core_n = 1'b0;
  logic [PARTS-1:0] rst_ing_n  = '0;
  int               cycle      = 0;

  always #0.5 clk_core = ~clk_core;

  // Ingest clocks at 500 MHz, each with its own phase
  for (genvar p = 0; p < PARTS; p++) begin : ing_clock
    initial begin
      #(0.15 + 0.3 * p);
      forever #1.0 clk_ing[p] = ~clk_ing[p];
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // The ingest resets end around the core reset, some before and some after
  initial begin
    wait (cycle == RESET_CYCLES - 8);
    rst_ing_n[0] = 1'b1;
    wait (cycle == RESET_CYCLES - 3);
    rst_ing_n[1] = 1'b1;
    wait (cycle == RESET_CYCLES);
    rst_core_n = 1'b1;
    wait (cycle == RESET_CYCLES + 5);
    rst_ing_n[2] = 1'b1;
    wait (cycle == RESET_CYCLES + 11);
    rst_ing_n[3] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Valids and lasts are low throughout, and data and request fields are X
  // while their valid is low.
  logic         gth_req_valid = 1'b0;
  logic [3:0]   gth_req_window = 'x;
  logic [2:0]   gth_req_gate   = 'x;
  logic [6:0]   gth_req_bin    = 'x;
  logic         gth_req_orient = 1'bx;
  logic [1:0]   gth_req_index  = 'x;

  wire  [PARTS-1:0] ing_ready;
  wire              clk_out;
  wire              gth_req_ready;
  wire              gth_rsp_valid;
  wire              gth_rsp_kept;
  wire              gth_rsp_closed;
  wire              gth_win_valid;
  wire              gth_win_last;
  wire  [19:0]      scan_out;
  wire  [3:0]       gth_rsp_window;
  wire  [511:0]     gth_rsp_data;
  wire  [3:0]       gth_win_window;
  wire  [2:0]       gth_win_gate;
  wire  [127:0]     gth_win_bitmap;
  wire  [7:0]       gth_win_dropped;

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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out),
    .ing0_valid      (1'b0),
    .ing0_ready      (ing_ready[0]),
    .ing0_data       ('x),
    .ing0_last       (1'b0),
    .ing1_valid      (1'b0),
    .ing1_ready      (ing_ready[1]),
    .ing1_data       ('x),
    .ing1_last       (1'b0),
    .ing2_valid      (1'b0),
    .ing2_ready      (ing_ready[2]),
    .ing2_data       ('x),
    .ing2_last       (1'b0),
    .ing3_valid      (1'b0),
    .ing3_ready      (ing_ready[3]),
    .ing3_data       ('x),
    .ing3_last       (1'b0),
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

  // --------------------------------------------------------------------------
  // Gather requests
  // --------------------------------------------------------------------------

  // A few requests after the release, driven on the falling edge of clk_out.
  // No window has been stored, so each comes back closed.
  int accepted = 0;

  initial begin
    wait (cycle == REQUEST_AT);
    while (accepted < REQUESTS) begin
      @(negedge clk_out);
      gth_req_valid  = 1'b1;
      gth_req_window = 4'(accepted);
      gth_req_gate   = 3'(accepted);
      gth_req_bin    = 7'(5 * accepted);
      gth_req_orient = accepted[0];
      gth_req_index  = 2'(accepted);
      @(posedge clk_out);
      if (gth_req_ready)
        accepted++;
    end
    @(negedge clk_out);
    gth_req_valid  = 1'b0;
    gth_req_window = 'x;
    gth_req_gate   = 'x;
    gth_req_bin    = 'x;
    gth_req_orient = 1'bx;
    gth_req_index  = 'x;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  logic [SIGNALS-1:0] control;
  string              names [SIGNALS] = '{
    "ing0_ready", "ing1_ready", "ing2_ready", "ing3_ready", "gth_req_ready",
    "gth_rsp_valid", "gth_rsp_kept", "gth_rsp_closed", "gth_win_valid",
    "gth_win_last", "clk_out"};
  int                 unknown [SIGNALS];
  int                 first_unknown [SIGNALS];
  int                 samples   = 0;
  int                 responses = 0;
  int                 closed    = 0;
  int                 out_edges = 0;
  int                 ready_seen = 0;

  assign control = {clk_out, gth_win_last, gth_win_valid,
                    gth_rsp_closed, gth_rsp_kept, gth_rsp_valid, gth_req_ready,
                    ing_ready[3], ing_ready[2], ing_ready[1], ing_ready[0]};

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  initial
    for (int s = 0; s < SIGNALS; s++) begin
      unknown[s] = 0;
      first_unknown[s] = -1;
    end

  always @(posedge clk_out)
    if (cycle >= CHECK_FROM)
      out_edges++;

  // Samples on the falling core edge, half a cycle from every output change
  always @(negedge clk_core)
    if (cycle >= CHECK_FROM) begin
      samples++;
      for (int s = 0; s < SIGNALS; s++)
        if ($isunknown(control[s])) begin
          if (unknown[s] == 0)
            first_unknown[s] = cycle;
          unknown[s]++;
        end
      if (gth_req_ready === 1'b1)
        ready_seen++;
    end

  always @(posedge clk_out)
    if (cycle >= CHECK_FROM && gth_rsp_valid === 1'b1) begin
      responses++;
      if (gth_rsp_closed === 1'b1)
        closed++;
    end

  initial begin
    int failed;

    wait (cycle == CYCLES);
    failed = 0;
    $display("Sampled %0d core cycles from cycle %0d, resets released at cycle %0d",
             samples, CHECK_FROM, RESET_CYCLES);
    $display("signal           unknown  first at");
    for (int s = 0; s < SIGNALS; s++) begin
      $display("%s  %7d  %8d", padded(names[s], 15), unknown[s], first_unknown[s]);
      if (unknown[s] != 0)
        failed++;
    end
    $display("clk_out edges %0d, requests accepted %0d, responses %0d (closed %0d)",
             out_edges, accepted, responses, closed);

    // The run must have reached normal operation, or the check says nothing
    if (out_edges < (CYCLES - CHECK_FROM) / 2 - 1 || ready_seen == 0)
      $fatal(1, "RESET X CHECK FAILED: clk_out or gth_req_ready never ran after reset");
    if (accepted != REQUESTS || responses != REQUESTS || closed != REQUESTS)
      $fatal(1, "RESET X CHECK FAILED: %0d requests, %0d responses, %0d closed",
             accepted, responses, closed);
    if (failed != 0)
      $fatal(1, "RESET X CHECK FAILED: %0d control outputs unknown", failed);
    $display("RESET X CHECK PASSED: %0d control outputs known for %0d samples", SIGNALS, samples);
    $finish;
  end

endmodule
