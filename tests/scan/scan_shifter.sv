// ============================================================================
// scan_shifter.sv  Shift clock, chain patterns and scan output check
// ============================================================================

`timescale 1ns/1ps

module scan_shifter
  import scan_chains_pkg::*;
(
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN  = 32;
  localparam int SEGMENT = LONGEST + MARGIN;
  localparam int CYCLES  = 3 * SEGMENT + LONGEST + MARGIN;

  logic stream  [CHAINS][CYCLES];
  logic history [CHAINS][CYCLES];
  int   errors  [CHAINS];
  int   first_error [CHAINS];

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets its own phase of the patterns, so two chains that were
  // swapped or joined are told apart.
  function automatic void build_streams();
    logic [15:0] lfsr;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hACE1 ^ 16'(k * 40503);
      for (int i = 0; i < CYCLES; i++) begin
        if (i < SEGMENT)
          stream[k][i] = (i == 3 * k + 5);
        else if (i < 2 * SEGMENT)
          stream[k][i] = ((i + k) >> 1) & 1;
        else if (i < 3 * SEGMENT) begin
          stream[k][i] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else
          stream[k][i] = 1'b0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Diagnosis of a failing chain
  // --------------------------------------------------------------------------

  // Delay and polarity that explain the whole output, or -1
  function automatic int fitted_delay(int k, output bit inverted);
    for (int delay = 1; delay < CYCLES - MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1;
        for (int n = delay; n < CYCLES && fits; n++)
          fits = (history[k][n] === (stream[k][n - delay] ^ 1'(polarity)));
        if (fits) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_in changes and scan_out is read on the falling edge, half a period
  // away from the capturing edge. After n rising edges the last flop of a
  // chain of length L holds the bit that entered n - L cycles earlier.
  initial begin
    int failed;
    bit inverted;
    int delay;

    build_streams();
    clk = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
      first_error[k] = -1;
      scan_in[k] = stream[k][0];
    end

    for (int n = 1; n < CYCLES; n++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        history[k][n] = scan_out[k];
        if (n >= CHAIN_LENGTH[k]
            && scan_out[k] !== (stream[k][n - CHAIN_LENGTH[k]] ^ CHAIN_INVERTED[k])) begin
          if (errors[k] == 0)
            first_error[k] = n;
          errors[k]++;
        end
        scan_in[k] = stream[k][n];
      end
    end

    // Report
    failed = 0;
    $display("chain  length  inverted  cycles checked  mismatches  first at");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d  %6d  %s       %14d  %10d  %8d", k, CHAIN_LENGTH[k],
               CHAIN_INVERTED[k] ? "yes" : "no ", CYCLES - CHAIN_LENGTH[k], errors[k],
               first_error[k]);
      if (errors[k] != 0) begin
        failed++;
        delay = fitted_delay(k, inverted);
        if (delay < 0)
          $display("       chain %0d: no delay and polarity explain scan_out[%0d]", k, k);
        else
          $display("       chain %0d: scan_out[%0d] follows scan_in[%0d] by %0d cycles, %s",
                   k, k, k, delay, inverted ? "inverted" : "not inverted");
      end
    end

    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAILED: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASSED: %0d chains, %0d shift cycles", CHAINS, CYCLES - 1);
    $finish;
  end

endmodule
