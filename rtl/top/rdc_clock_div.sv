// ============================================================================
// rdc_clock_div.sv  Divide-by-two output clock, phase copy and reset
// ============================================================================

module rdc_clock_div (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_out,
  output logic out_phase,
  output logic out_rst_n
);

  logic       reset_last;
  logic       run;
  logic       divided;
  logic [2:0] reset_hold;
  logic       out_reset_request_n;

  // First cycle of the core reset
  always_ff @(posedge clk_core)
    reset_last <= rst_n;

  assign run = rst_n | ~reset_last;

  // Divider and its core-side copy
  // The toggle sits in the true branch so that a four-state simulation with
  // an unknown reset history clears both flops instead of keeping them unknown.
  always_ff @(posedge clk_core)
    if (run)
      divided <= ~divided;
    else
      divided <= 1'b0;

  // The copy follows the divider rather than itself, so the two agree after
  // the first edge even when power-up leaves the reset without a first cycle.
  always_ff @(posedge clk_core)
    if (run)
      out_phase <= ~divided;
    else
      out_phase <= 1'b0;

  rdc_clock_mux u_clock_mux (
    .clk_func  (divided),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk       (clk_out)
  );

  // Output-domain reset
  // The request stays low for at least four core cycles, so two clk_out
  // edges see it however short the core reset was.
  always_ff @(posedge clk_core)
    reset_hold <= {reset_hold[1:0], rst_n};

  assign out_reset_request_n = rst_n & (&reset_hold);

  rdc_reset_sync u_out_reset_sync (
    .clk       (clk_out),
    .rst_in_n  (out_reset_request_n),
    .rst_out_n (out_rst_n)
  );

endmodule
