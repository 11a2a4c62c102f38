// ============================================================================
// rdc_window.sv  Window state of both SRAM sets and gate delivery
// ============================================================================

module rdc_window #(
  parameter int WINDOW_GATES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        head_valid,
  input  logic [3:0][23:0]  head_gate,
  input  logic [3:0]        head_train,
  input  logic [3:0]        end_valid,
  input  logic [3:0][127:0] end_bitmap,
  input  logic [3:0]        live,
  output logic [3:0]        gate_open,
  output logic [3:0]        gate_set,
  output logic [3:0][2:0]   gate_index,
  output logic [3:0]        trim_valid,
  output logic [3:0]        trim_set,
  output logic [3:0][2:0]   trim_gate,
  output logic [3:0][127:0] trim_bitmap,
  output logic [1:0]        set_clear,
  output logic [1:0]        set_readable,
  output logic [1:0][3:0]   set_window
);

  // The crossbar passes at most one header or end record per cycle and waits
  // for the answer on gate_open before the gate's first cell. Window numbers
  // are compared modulo 2^WIDTH, so they may wrap.
  localparam int SHIFT = $clog2(WINDOW_GATES);
  localparam int WIDTH = rdc_pkg::GATE_BITS - SHIFT;

  function automatic logic later(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] difference;
    difference = a - b;
    return (difference != '0) & ~difference[WIDTH-1];
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic [1:0]                    used;
  logic [1:0][WIDTH-1:0]         number;
  logic [1:0][WINDOW_GATES-1:0]  delivered;
  logic [3:0]                    last_valid;
  logic [3:0][WIDTH-1:0]         last;
  logic [3:0]                    last_second;
  logic [3:0]                    live_last;
  logic [3:0]                    unheard;

  assign set_window[0] = number[0][3:0];
  assign set_window[1] = number[1][3:0];

  // ==========================================================================
  // Event decode
  // ==========================================================================

  logic                    event_valid;
  logic                    event_head;
  logic [1:0]              event_part;
  logic [WIDTH-1:0]        event_number;
  logic [SHIFT-1:0]        event_index;
  logic                    event_set;
  logic                    event_train;
  logic [1:0]              event_older;
  logic [1:0]              event_same;
  logic [3:0]              event_behind;
  logic [3:0]              event_passed;

  always_comb begin
    event_part = 2'd0;
    for (int p = 3; p >= 0; p--)
      if (head_valid[p] || end_valid[p])
        event_part = 2'(p);
  end

  assign event_valid  = |(head_valid | end_valid);
  assign event_head   = head_valid[event_part];
  assign event_number = head_gate[event_part][rdc_pkg::GATE_BITS-1:SHIFT];
  assign event_index  = head_gate[event_part][SHIFT-1:0];
  assign event_set    = event_number[0];
  assign event_train  = head_train[event_part];

  // The set's window is older than the header's, or the same one
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      event_older[s] = later(event_number, number[s]);
      event_same[s]  = (event_number == number[s]);
    end
    for (int p = 0; p < 4; p++) begin
      event_behind[p] = last_valid[p] & later(last[p], event_number);
      event_passed[p] = last_valid[p] & (last[p] == event_number);
    end
  end

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic [1:0]                    used_next;
  logic [1:0]                    readable_next;
  logic [1:0][WIDTH-1:0]         number_next;
  logic [1:0][WINDOW_GATES-1:0]  delivered_next;
  logic [3:0]                    last_valid_next;
  logic [3:0][WIDTH-1:0]         last_next;
  logic [3:0]                    last_second_next;
  logic [3:0]                    open_next;
  logic [3:0]                    open_set_next;
  logic [3:0][2:0]               open_index_next;
  logic [3:0]                    trim_next;
  logic [3:0]                    trim_keep_next;
  logic [1:0]                    clear_next;
  logic [WINDOW_GATES-1:0]       gate_live;
  logic [1:0][WINDOW_GATES-1:0]  gate_held;
  logic                          reclaim;
  logic                          filling_same;

  always_comb begin
    used_next       = used;
    readable_next   = set_readable;
    number_next     = number;
    delivered_next  = delivered;
    last_valid_next = last_valid & live;
    last_next       = last;
    last_second_next = last_second;
    open_next       = gate_open;
    open_set_next   = gate_set;
    open_index_next = gate_index;
    trim_next       = '0;
    trim_keep_next  = '0;
    clear_next      = '0;
    reclaim         = 1'b0;
    filling_same    = 1'b0;

    // Readable once every gate is delivered, or missing from a partition
    // that is not live, or that has sent no header while live since it
    // stopped being live. An ingest reset can empty the partition's FIFO of a
    // header that its port had accepted, and that gate is then never opened
    // here. A header that was already on its way out of the partition reaches
    // the top while stat_live is still low, opens its gate and leaves that
    // time running. An open gate of a partition that is not live is closed
    // below and so counts a cycle later.
    for (int g = 0; g < WINDOW_GATES; g++)
      gate_live[g] = live[g%4] & ~unheard[g%4];
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < WINDOW_GATES; g++)
        gate_held[s][g] = gate_open[g%4] & (gate_set[g%4] == 1'(s)) & (gate_index[g%4] == 3'(g));
      if (used[s] && !set_readable[s] && (&(delivered[s] | (~gate_live & ~gate_held[s]))))
        readable_next[s] = 1'b1;
    end

    // A partition that stops being live loses its open gate, empty
    for (int p = 0; p < 4; p++)
      if (!live[p] && gate_open[p] && !(event_valid && event_part == 2'(p))) begin
        open_next[p] = 1'b0;
        trim_next[p] = 1'b1;
        delivered_next[gate_set[p]][gate_index[p][SHIFT-1:0]] = 1'b1;
      end

    if (event_valid) begin
      // The open gate ends with the end record's bitmap, or empty at a header
      if (gate_open[event_part]) begin
        open_next[event_part]      = 1'b0;
        trim_next[event_part]      = 1'b1;
        trim_keep_next[event_part] = ~event_head;
        delivered_next[gate_set[event_part]][gate_index[event_part][SHIFT-1:0]] = 1'b1;
      end

      if (event_head) begin
        // Gates of this partition before the header are delivered empty
        for (int s = 0; s < 2; s++)
          for (int g = 0; g < WINDOW_GATES; g++)
            if (g % 4 == int'(event_part) && used[s] && !set_readable[s]
                && (event_older[s] || (event_same[s] && g < int'(event_index))))
              delivered_next[s][g] = 1'b1;

        // Reclaim of an empty set or one two windows back. A gate without
        // training data keeps nothing, so its header takes only an empty set
        // and is discarded where an older window still fills or is read.
        reclaim = ~used[event_set] | (event_older[event_set] & event_train);
        if (reclaim) begin
          clear_next[event_set]     = 1'b1;
          used_next[event_set]      = 1'b1;
          readable_next[event_set]  = 1'b0;
          number_next[event_set]    = event_number;
          delivered_next[event_set] = '0;
          for (int p = 0; p < 4; p++)
            if (gate_open[p] && gate_set[p] == event_set)
              open_next[p] = 1'b0;
          // A partition whose header of this window was discarded for want
          // of a set has its gates up to that one delivered empty
          for (int g = 0; g < WINDOW_GATES; g++)
            if ((g % 4 != int'(event_part) && event_behind[g%4])
                || (g % 4 != int'(event_part) && event_passed[g%4] && (g < 4 || last_second[g%4]))
                || (g % 4 == int'(event_part) && g < int'(event_index)))
              delivered_next[event_set][g] = 1'b1;
        end

        // Open the gate unless its window is readable, newer or delivered
        filling_same = used[event_set] & ~set_readable[event_set] & event_same[event_set]
                       & ~delivered_next[event_set][event_index];
        if (reclaim || filling_same) begin
          open_next[event_part]       = 1'b1;
          open_set_next[event_part]   = event_set;
          open_index_next[event_part] = 3'(event_index);
        end

        last_valid_next[event_part]  = 1'b1;
        last_next[event_part]        = event_number;
        last_second_next[event_part] = (WINDOW_GATES > 4) && (int'(event_index) >= 4);
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n) begin
      used         <= '0;
      set_readable <= '0;
      number       <= '0;
      delivered    <= '0;
      last_valid   <= '0;
      last         <= '0;
      last_second  <= '0;
      live_last    <= '0;
      unheard      <= '0;
      gate_open    <= '0;
      gate_set     <= '0;
      gate_index   <= '0;
      trim_valid   <= '0;
      set_clear    <= '0;
    end else begin
      used         <= used_next;
      set_readable <= readable_next;
      number       <= number_next;
      delivered    <= delivered_next;
      last_valid   <= last_valid_next;
      last         <= last_next;
      last_second  <= last_second_next;
      live_last    <= live;
      unheard      <= (live_last & ~live) | (unheard & ~(head_valid & live));
      gate_open    <= open_next;
      gate_set     <= open_set_next;
      gate_index   <= open_index_next;
      trim_valid   <= trim_next;
      set_clear    <= clear_next;
    end

  // Trim address and the one end bitmap of the cycle
  logic         trim_clk;
  logic         bitmap_clk;
  logic [3:0]   trim_keep;
  logic [127:0] trim_map;

  rdc_clock_gate u_trim_gate (
    .clk         (clk),
    .enable      (|trim_next),
    .test_enable (scan_en),
    .gated_clk   (trim_clk)
  );

  always_ff @(posedge trim_clk) begin
    trim_keep <= trim_keep_next;
    trim_set  <= gate_set;
    trim_gate <= gate_index;
  end

  rdc_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (|trim_keep_next),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk)
    trim_map <= end_bitmap[event_part];

  always_comb
    for (int p = 0; p < 4; p++)
      trim_bitmap[p] = {128{trim_keep[p]}} & trim_map;

endmodule
