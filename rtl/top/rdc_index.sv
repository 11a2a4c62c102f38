// ============================================================================
// rdc_index.sv  Masked prefix count and slot select for the gather
// ============================================================================

module rdc_index #(
  parameter int LATENCY = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request_valid,
  input  logic [6:0]      request_bin,
  input  logic            request_orient,
  input  logic [1:0]      request_subarray,
  input  logic [127:0]    request_bitmap,
  input  logic [127:0]    request_owners,
  output logic [7:0]      read_valid,
  output logic [7:0][7:0] read_row,
  output logic            kept
);

  // Only a request for a stored bin goes down the pipeline. The slot is
  // found in four register stages: counts per group of 16, the rank and the
  // group bases, the group that holds the rank, and the slot within it.

  function automatic logic [2:0] count4(logic [3:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    low  = {1'b0, bits[0]} + {1'b0, bits[1]};
    high = {1'b0, bits[2]} + {1'b0, bits[3]};
    return {1'b0, low} + {1'b0, high};
  endfunction

  function automatic logic [4:0] count16(logic [15:0] bits);
    logic [3:0] low;
    logic [3:0] high;
    low  = {1'b0, count4(bits[3:0])} + {1'b0, count4(bits[7:4])};
    high = {1'b0, count4(bits[11:8])} + {1'b0, count4(bits[15:12])};
    return {1'b0, low} + {1'b0, high};
  endfunction

  // ==========================================================================
  // Stage 1: masked bin counts and owned slot counts per group
  // ==========================================================================

  logic [7:0]        group_below;
  logic [7:0]        group_at;
  logic [15:0]       place_below;
  logic [127:0]      masked;
  logic [6:0][4:0]   owned;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_below[g] = (3'(g) < request_bin[6:4]);
      group_at[g]    = (3'(g) == request_bin[6:4]);
    end
    for (int j = 0; j < 16; j++)
      place_below[j] = (4'(j) < request_bin[3:0]);
    for (int i = 0; i < 128; i++)
      masked[i] = request_bitmap[i] & (group_below[i/16] | (group_at[i/16] & place_below[i%16]));
    for (int g = 0; g < 7; g++)
      owned[g] = count16(request_owners[16*g +: 16]);
  end

  logic                one_clk;
  logic                one_valid;
  logic                one_orient;
  logic [1:0]          one_subarray;
  logic [7:0][4:0]     one_below;
  logic [3:0][4:0]     one_owned_even;
  logic [2:0][5:0]     one_owned_pair;
  logic [127:0]        one_owners;

  always_ff @(posedge clk)
    if (!rst_n)
      one_valid <= 1'b0;
    else
      one_valid <= request_valid & request_bitmap[request_bin];

  rdc_clock_gate u_one_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (one_clk)
  );

  // Owned slots of the even groups and of group pairs, enough for the bases
  always_ff @(posedge one_clk) begin
    one_orient   <= request_orient;
    one_subarray <= request_subarray;
    one_owners   <= request_owners;
    for (int g = 0; g < 8; g++)
      one_below[g] <= count16(masked[16*g +: 16]);
    for (int k = 0; k < 4; k++)
      one_owned_even[k] <= owned[2*k];
    for (int k = 0; k < 3; k++)
      one_owned_pair[k] <= {1'b0, owned[2*k]} + {1'b0, owned[2*k+1]};
  end

  // ==========================================================================
  // Stage 2: rank and group bases
  // ==========================================================================

  // base[g] is the number of owned slots in groups below g, so group g holds
  // the owned ranks base[g] to base[g+1]-1. At most 112 slots lie below group
  // 7 and the rank is below 128, so seven bits suffice for both.
  logic [3:0][5:0]   below_pair;
  logic [1:0][6:0]   below_quad;
  logic [6:0]        rank;
  logic [6:0]        owned_quad;
  logic [6:0]        owned_upper;
  logic [7:1][6:0]   base;

  always_comb begin
    for (int k = 0; k < 4; k++)
      below_pair[k] = {1'b0, one_below[2*k]} + {1'b0, one_below[2*k+1]};
    for (int k = 0; k < 2; k++)
      below_quad[k] = {1'b0, below_pair[2*k]} + {1'b0, below_pair[2*k+1]};
    rank = below_quad[0] + below_quad[1];

    owned_quad  = {1'b0, one_owned_pair[0]} + {1'b0, one_owned_pair[1]};
    owned_upper = {1'b0, one_owned_pair[2]} + {2'b0, one_owned_even[3]};
    base[1] = {2'b0, one_owned_even[0]};
    base[2] = {1'b0, one_owned_pair[0]};
    base[3] = {1'b0, one_owned_pair[0]} + {2'b0, one_owned_even[1]};
    base[4] = owned_quad;
    base[5] = owned_quad + {2'b0, one_owned_even[2]};
    base[6] = owned_quad + {1'b0, one_owned_pair[2]};
    base[7] = owned_quad + owned_upper;
  end

  logic                two_clk;
  logic                two_valid;
  logic                two_orient;
  logic [1:0]          two_subarray;
  logic [6:0]          two_rank;
  logic [4:0]          two_base_one;
  logic [3:2][5:0]     two_base_middle;
  logic [7:4][6:0]     two_base_upper;
  logic [127:0]        two_owners;

  always_ff @(posedge clk)
    if (!rst_n)
      two_valid <= 1'b0;
    else
      two_valid <= one_valid;

  rdc_clock_gate u_two_gate (
    .clk         (clk),
    .enable      (one_valid),
    .test_enable (scan_en),
    .gated_clk   (two_clk)
  );

  always_ff @(posedge two_clk) begin
    two_orient      <= one_orient;
    two_subarray    <= one_subarray;
    two_rank        <= rank;
    two_base_one    <= base[1][4:0];
    two_base_middle <= {base[3][5:0], base[2][5:0]};
    two_base_upper  <= base[7:4];
    two_owners      <= one_owners;
  end

  // ==========================================================================
  // Stage 3: group select
  // ==========================================================================

  // Bases never fall with the group, so reached is a thermometer code and
  // chosen marks the last group whose base the rank has reached. Each group
  // also gets its nibble starts and its residual rank, and the chosen one is
  // kept.
  logic [7:1][6:0]       base_value;
  logic [8:0]            reached;
  logic [7:0]            chosen;
  logic [7:0][3:0]       residual;
  logic [7:0][3:1][3:0]  start;
  logic [7:0][3:0][2:0]  nibble_count;
  logic [2:0]            group;
  logic [15:0]           group_bits;
  logic [3:0]            group_residual;
  logic [3:1][3:0]       group_start;

  always_comb begin
    base_value[1]   = {2'b0, two_base_one};
    base_value[2]   = {1'b0, two_base_middle[2]};
    base_value[3]   = {1'b0, two_base_middle[3]};
    base_value[7:4] = two_base_upper;

    reached[0] = 1'b1;
    reached[8] = 1'b0;
    for (int g = 1; g < 8; g++)
      reached[g] = (two_rank >= base_value[g]);
    for (int g = 0; g < 8; g++)
      chosen[g] = reached[g] & ~reached[g+1];

    residual[0] = two_rank[3:0];
    for (int g = 1; g < 8; g++)
      residual[g] = two_rank[3:0] - base_value[g][3:0];

    for (int g = 0; g < 8; g++) begin
      for (int n = 0; n < 4; n++)
        nibble_count[g][n] = count4(two_owners[16*g+4*n +: 4]);
      start[g][1] = {1'b0, nibble_count[g][0]};
      start[g][2] = {1'b0, nibble_count[g][0]} + {1'b0, nibble_count[g][1]};
      start[g][3] = start[g][2] + {1'b0, nibble_count[g][2]};
    end

    group          = '0;
    group_bits     = '0;
    group_residual = '0;
    group_start    = '0;
    for (int g = 0; g < 8; g++) begin
      group          = group | ({3{chosen[g]}} & 3'(g));
      group_bits     = group_bits | ({16{chosen[g]}} & two_owners[16*g +: 16]);
      group_residual = group_residual | ({4{chosen[g]}} & residual[g]);
      group_start    = group_start | ({12{chosen[g]}} & start[g]);
    end
  end

  logic                three_clk;
  logic                three_valid;
  logic                three_orient;
  logic [1:0]          three_subarray;
  logic [2:0]          three_group;
  logic [15:0]         three_bits;
  logic [3:0]          three_residual;
  logic [2:0]          three_start_one;
  logic [3:2][3:0]     three_start_rest;

  always_ff @(posedge clk)
    if (!rst_n)
      three_valid <= 1'b0;
    else
      three_valid <= two_valid;

  rdc_clock_gate u_three_gate (
    .clk         (clk),
    .enable      (two_valid),
    .test_enable (scan_en),
    .gated_clk   (three_clk)
  );

  always_ff @(posedge three_clk) begin
    three_orient     <= two_orient;
    three_subarray   <= two_subarray;
    three_group      <= group;
    three_bits       <= group_bits;
    three_residual   <= group_residual;
    three_start_one  <= group_start[1][2:0];
    three_start_rest <= group_start[3:2];
  end

  // ==========================================================================
  // Stage 4: slot within the group and bank addresses
  // ==========================================================================

  logic [3:1][3:0]     start_value;
  logic [4:0]          nibble_reached;
  logic [3:0]          nibble_chosen;
  logic [1:0]          nibble;
  logic [3:0]          nibble_bits;
  logic [1:0]          nibble_residual;
  logic [3:0][1:0]     place_residual;
  logic [1:0]          place;
  logic [6:0]          slot;
  logic [7:0]          bank_used;
  logic [3:0]          bank_odd;
  logic [1:0]          bank_row;

  always_comb begin
    start_value[1]   = {1'b0, three_start_one};
    start_value[3:2] = three_start_rest;

    nibble_reached[0] = 1'b1;
    nibble_reached[4] = 1'b0;
    for (int n = 1; n < 4; n++)
      nibble_reached[n] = (three_residual >= start_value[n]);
    for (int n = 0; n < 4; n++)
      nibble_chosen[n] = nibble_reached[n] & ~nibble_reached[n+1];

    place_residual[0] = three_residual[1:0];
    for (int n = 1; n < 4; n++)
      place_residual[n] = three_residual[1:0] - start_value[n][1:0];

    nibble          = '0;
    nibble_bits     = '0;
    nibble_residual = '0;
    for (int n = 0; n < 4; n++) begin
      nibble          = nibble | ({2{nibble_chosen[n]}} & 2'(n));
      nibble_bits     = nibble_bits | ({4{nibble_chosen[n]}} & three_bits[4*n +: 4]);
      nibble_residual = nibble_residual | ({2{nibble_chosen[n]}} & place_residual[n]);
    end

    // Place of the set bit with nibble_residual set bits below it
    place = 2'd0;
    for (int j = 1; j < 4; j++)
      if (nibble_bits[j] && 2'(count4(nibble_bits & ((4'd1 << j) - 4'd1))) == nibble_residual)
        place = 2'(j);

    slot = {three_group, nibble, place};

    // Bank b of a column subarray holds word row (b mod 4) - index, and
    // banks b and b+4 always share their row
    for (int b = 0; b < 8; b++) begin
      bank_row      = three_orient ? (2'(b) - three_subarray) : three_subarray;
      bank_used[b]  = (bank_row[1] == b[2]);
      bank_odd[b%4] = bank_row[0];
    end
  end

  logic                four_clk;
  logic [7:0]          four_valid;
  logic [6:0]          four_slot;
  logic [3:0]          four_odd;

  always_ff @(posedge clk)
    if (!rst_n)
      four_valid <= '0;
    else
      four_valid <= {8{three_valid}} & bank_used;

  rdc_clock_gate u_four_gate (
    .clk         (clk),
    .enable      (three_valid),
    .test_enable (scan_en),
    .gated_clk   (four_clk)
  );

  always_ff @(posedge four_clk) begin
    four_slot <= slot;
    four_odd  <= bank_odd;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Latency above five is spent in output registers, nearer the banks
  logic [LATENCY-5:0][7:0]      delay_valid;
  logic [LATENCY-5:0][7:0][7:0] delay_row;

  assign delay_valid[0] = four_valid;

  for (genvar b = 0; b < 8; b++) begin : g_row
    assign delay_row[0][b] = {four_slot, four_odd[b%4]};
  end

  for (genvar k = 1; k <= LATENCY - 5; k++) begin : g_delay
    logic delay_clk;

    always_ff @(posedge clk)
      if (!rst_n)
        delay_valid[k] <= '0;
      else
        delay_valid[k] <= delay_valid[k-1];

    rdc_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (|delay_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk)
      delay_row[k] <= delay_row[k-1];
  end

  // Every stored bin reads four banks, so kept needs no register of its own
  assign read_valid = delay_valid[LATENCY-5];
  assign read_row   = delay_row[LATENCY-5];
  assign kept       = |read_valid;

endmodule
