// ============================================================================
// rdc_clock_mux.sv  Test bypass multiplexer of a derived clock
// ============================================================================

module rdc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  logic func_mode;

  assign func_mode = ~test_mode;

  // A kit AND-OR cell keeps the select out of the clock path. Synthesis of a
  // plain mux added a consensus term that let clk_core reach the output pin.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_mode),
    .Y  (clk)
  );

endmodule
