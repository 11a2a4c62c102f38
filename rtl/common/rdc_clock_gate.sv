// ============================================================================
// rdc_clock_gate.sv  Integrated clock gate (ASAP7 ICGx1)
// ============================================================================
//
// gated_clk = clk & (enable | test_enable), with the enable latched while
// clk is low. enable is timed like the D input of a flop on clk.
// test_enable is the scan shift enable, so that every gated flop shifts.

module rdc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
