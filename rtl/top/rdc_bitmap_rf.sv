// ============================================================================
// rdc_bitmap_rf.sv  Stored bitmaps, slot owner tables and dropped counts
// ============================================================================

module rdc_bitmap_rf #(
  parameter int WINDOW_GATES = 4,
  localparam int OWNER_BITS  = $clog2(WINDOW_GATES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            clear,
  input  logic [3:0]            alloc_valid,
  input  logic [3:0]            alloc_set,
  input  logic [3:0][2:0]       alloc_gate,
  output logic [3:0]            alloc_granted,
  output logic [3:0][6:0]       alloc_slot,
  input  logic [3:0]            mark_valid,
  input  logic [3:0]            mark_set,
  input  logic [3:0][2:0]       mark_gate,
  input  logic [3:0][6:0]       mark_bin,
  input  logic [3:0]            trim_valid,
  input  logic [3:0]            trim_set,
  input  logic [3:0][2:0]       trim_gate,
  input  logic [3:0][127:0]     trim_bitmap,
  input  logic                  read_set,
  input  logic [OWNER_BITS-1:0] read_gate,
  input  logic                  read_request,
  input  logic                  read_record,
  output logic [127:0]          request_bitmap,
  output logic [127:0]          request_owners,
  output logic [127:0]          record_bitmap,
  output logic [7:0]            record_dropped
);

  logic [1:0][WINDOW_GATES-1:0][127:0]  bitmap;
  logic [1:0][127:0][OWNER_BITS-1:0]    owner;
  logic [1:0][7:0]                      fill;
  logic [1:0][WINDOW_GATES-1:0][7:0]    dropped;

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // Cells that reach the top in one cycle take consecutive slots in
  // partition order. A request in the cycle that clears its set is refused
  // without being counted, because it belongs to the window being replaced.
  logic [1:0][3:0]       request;
  logic [1:0][3:0][1:0]  rank;
  logic [1:0][2:0]       total;
  logic [3:0][7:0]       slot_sum;
  logic [3:0]            granted;
  logic [3:0]            refused;
  logic [1:0][8:0]       fill_sum;
  logic [1:0][7:0]       fill_next;
  logic [1:0][2:0]       grant_count;
  logic [1:0][3:0][OWNER_BITS-1:0] grant_gate;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      total[s] = 3'd0;
      for (int p = 0; p < 4; p++) begin
        request[s][p] = alloc_valid[p] & (alloc_set[p] == s[0]);
        rank[s][p]    = total[s][1:0];
        total[s]      = total[s] + {2'd0, request[s][p]};
      end
    end

    for (int p = 0; p < 4; p++) begin
      slot_sum[p] = fill[alloc_set[p]] + {6'd0, rank[alloc_set[p]][p]};
      granted[p]  = request[alloc_set[p]][p] & ~slot_sum[p][7] & ~clear[alloc_set[p]];
      refused[p]  = request[alloc_set[p]][p] & slot_sum[p][7] & ~clear[alloc_set[p]];
    end

    for (int s = 0; s < 2; s++) begin
      fill_sum[s]    = {1'b0, fill[s]} + {6'd0, total[s]};
      fill_next[s]   = fill_sum[s][7] ? 8'd128 : fill_sum[s][7:0];
      grant_count[s] = clear[s] ? 3'd0 : fill_next[s][2:0] - fill[s][2:0];
      for (int k = 0; k < 4; k++) begin
        grant_gate[s][k] = '0;
        for (int p = 0; p < 4; p++)
          if (request[s][p] && rank[s][p] == k[1:0])
            grant_gate[s][k] = alloc_gate[p][OWNER_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      fill <= '0;
    else
      for (int s = 0; s < 2; s++)
        if (clear[s])
          fill[s] <= 8'd0;
        else
          fill[s] <= fill_next[s];

  // Allocation results
  logic                  result_clk;
  logic [3:0]            drop;
  logic [3:0]            drop_set;
  logic [3:0][2:0]       drop_gate;
  logic [1:0][2:0]       write_count;
  logic [1:0][6:0]       write_base;
  logic [1:0][3:0][OWNER_BITS-1:0] write_gate;

  always_ff @(posedge clk)
    if (!rst_n) begin
      alloc_granted <= '0;
      drop          <= '0;
      write_count   <= '0;
    end else begin
      alloc_granted <= granted;
      drop          <= refused;
      write_count   <= grant_count;
    end

  rdc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (|alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int p = 0; p < 4; p++)
      alloc_slot[p] <= slot_sum[p][6:0];
    drop_set   <= alloc_set;
    drop_gate  <= alloc_gate;
    write_gate <= grant_gate;
    for (int s = 0; s < 2; s++)
      write_base[s] <= fill[s][6:0];
  end

  // ==========================================================================
  // Slot owner tables
  // ==========================================================================

  // Slots of one cycle are written a cycle after they are granted. The fill
  // count masks them until then, and a read only ever sees a readable set.
  for (genvar s = 0; s < 2; s++) begin : g_owner
    logic                            owner_clk;
    logic [127:0]                    base_select;
    logic [127:0][OWNER_BITS-1:0]    entry;

    assign owner[s] = entry;

    rdc_clock_gate u_owner_gate (
      .clk         (clk),
      .enable      (write_count[s] != 3'd0),
      .test_enable (scan_en),
      .gated_clk   (owner_clk)
    );

    always_comb
      for (int e = 0; e < 128; e++)
        base_select[e] = (write_base[s] == e[6:0]);

    always_ff @(posedge owner_clk)
      for (int e = 0; e < 128; e++)
        for (int k = 0; k < 4; k++)
          if (e >= k && k < write_count[s] && base_select[(e - k) & 127])
            entry[e] <= write_gate[s][k];
  end

  // ==========================================================================
  // Stored bitmaps
  // ==========================================================================

  // Only partition g mod 4 delivers gate g of a window, so each row has one
  // writer.
  logic [3:0][127:0] mark_select;

  always_comb
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 128; b++)
        mark_select[p][b] = (mark_bin[p] == b[6:0]);

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar g = 0; g < WINDOW_GATES; g++) begin : g_row
      localparam int P = g % 4;

      logic         row_clk;
      logic         hit_mark;
      logic         hit_trim;
      logic [127:0] row;

      assign bitmap[s][g] = row;

      assign hit_mark = mark_valid[P] & (mark_set[P] == 1'(s)) & (mark_gate[P] == 3'(g));
      assign hit_trim = trim_valid[P] & (trim_set[P] == 1'(s)) & (trim_gate[P] == 3'(g));

      rdc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (clear[s] | hit_mark | hit_trim),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk)
        for (int b = 0; b < 128; b++)
          row[b] <= ~clear[s]
                    & (row[b] | (hit_mark & mark_select[P][b]))
                    & (~hit_trim | trim_bitmap[P][b]);
    end
  end

  // ==========================================================================
  // Dropped counts
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_dropped
    logic                         dropped_clk;
    logic [WINDOW_GATES-1:0]      increment;
    logic [WINDOW_GATES-1:0][7:0] count;

    assign dropped[s] = count;

    always_comb
      for (int g = 0; g < WINDOW_GATES; g++)
        increment[g] = drop[g % 4] & (drop_set[g % 4] == 1'(s)) & (drop_gate[g % 4] == 3'(g));

    rdc_clock_gate u_dropped_gate (
      .clk         (clk),
      .enable      (clear[s] | (|increment)),
      .test_enable (scan_en),
      .gated_clk   (dropped_clk)
    );

    always_ff @(posedge dropped_clk)
      for (int g = 0; g < WINDOW_GATES; g++)
        if (clear[s])
          count[g] <= 8'd0;
        else if (increment[g] && count[g] != 8'd255)
          count[g] <= count[g] + 8'd1;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic [1:0][127:0] used;
  logic [127:0]      read_bitmap;
  logic [127:0]      read_owners;
  logic              request_clk;
  logic              record_clk;

  // Slots in use are decoded for both sets ahead of the set select
  always_comb
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 128; e++)
        used[s][e] = (e < fill[s]);

  assign read_bitmap = bitmap[read_set][read_gate];

  always_comb
    for (int e = 0; e < 128; e++)
      read_owners[e] = (owner[read_set][e] == read_gate) & used[read_set][e];

  rdc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_bitmap <= read_bitmap;
    request_owners <= read_owners;
  end

  rdc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (read_record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_bitmap  <= read_bitmap;
    record_dropped <= dropped[read_set][read_gate];
  end

endmodule
