// ============================================================================
// rdc_reset_sync.sv  Active-low reset synchronizer without asynchronous flops
// ============================================================================
//
// The scan flops of ASAP7 have no asynchronous clear, so the chain is built
// from plain flops and the raw reset reaches it as a synchronous clear:
//
//   * rst_in_n is ANDed into the D input of every stage. While it is low,
//     each clock edge loads zeros into the whole chain, so the output asserts
//     on the first edge after the raw reset falls (the clock must run during
//     reset, and the raw reset must be low across at least one edge).
//   * When rst_in_n rises, only stage 0 sees a D input that changes with it
//     (the other stages are loaded from a stage that still holds 0), so only
//     stage 0 can go metastable; STAGES-1 more edges let it settle and the
//     output rises STAGES edges after the release.
//   * A raw reset that falls close to an edge may leave the stages
//     metastable for one cycle; the next edge clears them. The domain is then
//     reset one cycle later, which no rule depends on.
//
// rst_out_n is the synchronous reset of the receiving domain. It is low for
// at least STAGES clock cycles, so it can itself be synchronized into a
// second clock domain with the same module when that domain's clock period is
// shorter than STAGES periods of this one.

module rdc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] stages_q;

  always_ff @(posedge clk) begin
    if (!rst_in_n)
      stages_q <= '0;
    else
      stages_q <= {stages_q[STAGES-2:0], 1'b1};
  end

  assign rst_out_n = stages_q[STAGES-1];

endmodule
