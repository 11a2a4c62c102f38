// ============================================================================
// rdc_ing_magnitude.sv  Magnitude estimates and bin sum (clk_ing)
// ============================================================================

module rdc_ing_magnitude (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  // sample beat from stage A
  input  logic         in_v,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_k,
  input  logic [6:0]   in_bin,
  input  logic         in_tag,
  // bin sum
  output logic         s_v,
  output logic [6:0]   s_bin,
  output logic         s_tag,
  output logic [21:0]  s_sum
);

  function automatic logic [14:0] sat_abs(input logic [15:0] x);
    logic [15:0] neg;
    neg = {1'b0, ~x[14:0]} + 16'd1;
    if (!x[15])
      sat_abs = x[14:0];
    else if (neg[15])
      sat_abs = 15'h7FFF;          // |-32768| -> 32767
    else
      sat_abs = neg[14:0];
  endfunction

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic       p1_v_q, p2_v_q, p3_v_q;
  logic       p1_k0_q, p2_k0_q, p3_k0_q;
  logic       p1_k15_q, p2_k15_q, p3_k15_q;
  logic [6:0] p1_bin_q, p2_bin_q, p3_bin_q;
  logic       p1_tag_q, p2_tag_q, p3_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_v_q <= 1'b0;
      p2_v_q <= 1'b0;
      p3_v_q <= 1'b0;
      s_v    <= 1'b0;
    end else begin
      p1_v_q <= in_v;
      p2_v_q <= p1_v_q;
      p3_v_q <= p2_v_q;
      s_v    <= p3_v_q & p3_k15_q;
    end
  end

  // --------------------------------------------------------------------------
  // Data stages
  // --------------------------------------------------------------------------

  logic gclk1, gclk2, gclk3, gclk4;

  rdc_clock_gate u_cg1 (.clk(clk), .enable(in_v),   .test_enable(test_en), .gated_clk(gclk1));
  rdc_clock_gate u_cg2 (.clk(clk), .enable(p1_v_q), .test_enable(test_en), .gated_clk(gclk2));
  rdc_clock_gate u_cg3 (.clk(clk), .enable(p2_v_q), .test_enable(test_en), .gated_clk(gclk3));
  rdc_clock_gate u_cg4 (.clk(clk), .enable(p3_v_q), .test_enable(test_en), .gated_clk(gclk4));

  // Absolute values of I and Q
  logic [14:0] p1_ai_q [4];
  logic [14:0] p1_aq_q [4];

  always_ff @(posedge gclk1) begin
    for (int i = 0; i < 4; i++) begin
      p1_ai_q[i] <= sat_abs(in_data[32*i +: 16]);
      p1_aq_q[i] <= sat_abs(in_data[32*i+16 +: 16]);
    end
    p1_k0_q  <= (in_k == 4'd0);
    p1_k15_q <= (in_k == 4'd15);
    p1_bin_q <= in_bin;
    p1_tag_q <= in_tag;
  end

  // Estimate max + min/2
  logic [15:0] p2_m_q [4];

  always_ff @(posedge gclk2) begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] sum_iq, sum_qi;
      sum_iq = {1'b0, p1_ai_q[i]} + {2'b00, p1_aq_q[i][14:1]};
      sum_qi = {1'b0, p1_aq_q[i]} + {2'b00, p1_ai_q[i][14:1]};
      p2_m_q[i] <= (p1_ai_q[i] >= p1_aq_q[i]) ? sum_iq : sum_qi;
    end
    p2_k0_q  <= p1_k0_q;
    p2_k15_q <= p1_k15_q;
    p2_bin_q <= p1_bin_q;
    p2_tag_q <= p1_tag_q;
  end

  // Beat sum
  logic [17:0] p3_bs_q;

  always_ff @(posedge gclk3) begin
    p3_bs_q  <= ({2'b00, p2_m_q[0]} + {2'b00, p2_m_q[1]})
              + ({2'b00, p2_m_q[2]} + {2'b00, p2_m_q[3]});
    p3_k0_q  <= p2_k0_q;
    p3_k15_q <= p2_k15_q;
    p3_bin_q <= p2_bin_q;
    p3_tag_q <= p2_tag_q;
  end

  // Bin sum
  always_ff @(posedge gclk4) begin
    s_sum <= (p3_k0_q ? 22'd0 : s_sum) + {4'd0, p3_bs_q};
    s_bin <= p3_bin_q;
    s_tag <= p3_tag_q;
  end

endmodule
