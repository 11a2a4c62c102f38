// ============================================================================
// rdc_reset_sync.sv  Active-low reset synchronizer without asynchronous flops
// ============================================================================

module rdc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] stages_q;

  // The raw reset clears the chain synchronously, because the ASAP7 scan flops
  // have no asynchronous clear. The clock must run during reset, and rst_in_n
  // must stay low across at least one edge.
  always_ff @(posedge clk) begin
    if (!rst_in_n)
      stages_q <= '0;
    else
      stages_q <= {stages_q[STAGES-2:0], 1'b1};
  end

  // Low for at least STAGES cycles. It can be synchronized again into a domain
  // whose period is shorter than STAGES periods of clk.
  assign rst_out_n = stages_q[STAGES-1];

endmodule
