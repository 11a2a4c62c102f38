// ============================================================================
// rdc_sync.sv  Multi-flop synchronizer
// ============================================================================
//
// Brings a level signal (or a Gray-coded bus whose value changes in at most
// one bit between two samples) into the domain of clk. The first stage may
// go metastable; STAGES-1 further stages give it time to settle. The reset is
// synchronous (ASAP7 scan flops have no asynchronous clear) and is the reset
// of the receiving domain.

module rdc_sync #(
  parameter int              WIDTH       = 1,
  parameter int              STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++)
        stage_q[i] <= RESET_VALUE;
    end else begin
      stage_q[0] <= d;
      for (int i = 1; i < STAGES; i++)
        stage_q[i] <= stage_q[i-1];
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
