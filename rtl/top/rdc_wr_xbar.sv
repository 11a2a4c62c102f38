// ============================================================================
// rdc_wr_xbar.sv  Partition streams to slots, bank writes and marks
// ============================================================================

module rdc_wr_xbar #(
  parameter int WINDOW_GATES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        kept_valid,
  output logic [3:0]        kept_ready,
  input  logic [3:0][1:0]   kept_kind,
  input  logic [3:0][127:0] kept_data,
  input  logic [3:0][6:0]   kept_bin,
  output logic [3:0]        head_valid,
  output logic [3:0][23:0]  head_gate,
  output logic [3:0]        head_train,
  output logic [3:0]        end_valid,
  output logic [3:0][127:0] end_bitmap,
  output logic              config_valid,
  output logic [15:0]       config_scale,
  output logic [21:0]       config_floor,
  input  logic [3:0]        gate_open,
  input  logic [3:0]        gate_set,
  input  logic [3:0][2:0]   gate_index,
  output logic [3:0]        alloc_valid,
  output logic [3:0]        alloc_set,
  output logic [3:0][2:0]   alloc_gate,
  input  logic [3:0]        alloc_granted,
  input  logic [3:0][6:0]   alloc_slot,
  output logic [3:0]        mark_valid,
  output logic [3:0]        mark_set,
  output logic [3:0][2:0]   mark_gate,
  output logic [3:0][6:0]   mark_bin,
  output logic [7:0]        write_valid,
  output logic [7:0]        write_set,
  output logic [7:0][7:0]   write_row,
  output logic [7:0][127:0] write_data
);

  localparam int OWNER_BITS = $clog2(WINDOW_GATES);

  typedef enum logic [2:0] {
    CELL_IDLE,
    CELL_ASK,
    CELL_WAIT,
    CELL_WRITE,
    CELL_DROP
  } state_e;

  // ==========================================================================
  // Record buffers
  // ==========================================================================

  // Two records per partition behind a registered kept_ready, so the ready
  // path into the partition starts at a flop. Entry 0 is the head.
  logic [3:0]             take;
  logic [3:0]             consume;
  logic [3:0][1:0]        entry_valid;
  logic [3:0][1:0][1:0]   entry_kind;
  logic [3:0][1:0][127:0] entry_data;
  logic [3:0][1:0][6:0]   entry_bin;
  logic [3:0][1:0]        entry_load;
  logic [3:0][1:0]        valid_next;
  logic [3:0]             move_up;
  logic [3:0]             front_free;

  assign take = kept_valid & kept_ready;

  always_comb
    for (int p = 0; p < 4; p++) begin
      move_up[p]       = consume[p] & entry_valid[p][1];
      front_free[p]    = ~entry_valid[p][0] | (consume[p] & ~entry_valid[p][1]);
      entry_load[p][0] = move_up[p] | (take[p] & front_free[p]);
      entry_load[p][1] = take[p] & (move_up[p] | (~consume[p] & entry_valid[p][0] & ~entry_valid[p][1]));
      if (consume[p])
        valid_next[p] = {take[p] & entry_valid[p][1], entry_valid[p][1] | take[p]};
      else
        valid_next[p] = {entry_valid[p][1] | (take[p] & entry_valid[p][0]), entry_valid[p][0] | take[p]};
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      entry_valid <= '0;
      kept_ready  <= '0;
    end else begin
      entry_valid <= valid_next;
      for (int p = 0; p < 4; p++)
        kept_ready[p] <= ~valid_next[p][1];
    end

  for (genvar p = 0; p < 4; p++) begin : g_buffer
    logic [1:0]   entry_clk;
    logic [1:0]   front_kind;
    logic [127:0] front_data;
    logic [6:0]   front_bin;
    logic [1:0]   back_kind;
    logic [127:0] back_data;
    logic [6:0]   back_bin;

    assign entry_kind[p] = {back_kind, front_kind};
    assign entry_data[p] = {back_data, front_data};
    assign entry_bin[p]  = {back_bin, front_bin};

    for (genvar e = 0; e < 2; e++) begin : g_entry
      rdc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[p][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );
    end

    // Entry 0 takes entry 1 when it moves up, otherwise the new record
    always_ff @(posedge entry_clk[0])
      if (move_up[p]) begin
        front_kind <= back_kind;
        front_data <= back_data;
        front_bin  <= back_bin;
      end else begin
        front_kind <= kept_kind[p];
        front_data <= kept_data[p];
        front_bin  <= kept_bin[p];
      end

    always_ff @(posedge entry_clk[1]) begin
      back_kind <= kept_kind[p];
      back_data <= kept_data[p];
      back_bin  <= kept_bin[p];
    end
  end

  // ==========================================================================
  // Record decode
  // ==========================================================================

  // A header or end record is shown to the window for one cycle and taken
  // from the buffer on the next edge, so head_gate and end_bitmap come
  // straight from the buffer. Only one partition passes one in a cycle.
  logic [3:0]        issued;
  logic [3:0]        is_head;
  logic [3:0]        is_word;
  logic [3:0]        is_end;
  logic [3:0]        is_config;
  logic [3:0]        control_request;
  logic [3:0]        control_grant;
  logic [1:0]        control_pointer;
  logic [3:0][3:0]   word;
  state_e [3:0]      state;
  logic [3:0][6:0]   cell_slot;

  always_comb
    for (int p = 0; p < 4; p++) begin
      is_head[p]         = entry_valid[p][0] & (entry_kind[p][0] == rdc_pkg::KIND_HEAD);
      is_word[p]         = entry_valid[p][0] & (entry_kind[p][0] == rdc_pkg::KIND_WORD);
      is_end[p]          = entry_valid[p][0] & (entry_kind[p][0] == rdc_pkg::KIND_END);
      is_config[p]       = entry_valid[p][0] & (entry_kind[p][0] == rdc_pkg::KIND_CONFIG);
      control_request[p] = (is_head[p] | is_end[p]) & ~issued[p];
      head_gate[p]       = entry_data[p][0][23:0];
      head_train[p]      = entry_data[p][0][24];
      end_bitmap[p]      = entry_data[p][0];
    end

  assign config_scale = entry_data[0][0][15:0];
  assign config_floor = entry_data[0][0][53:32];

  // Round robin among partitions with a header or end record
  always_comb begin
    control_grant = '0;
    for (int k = 3; k >= 0; k--)
      if (control_request[2'(control_pointer + 2'(k))])
        control_grant = 4'b0001 << (2'(control_pointer + 2'(k)));
  end

  // ==========================================================================
  // Cell words
  // ==========================================================================

  // Word w = 4r+q goes to bank ((r+q) mod 4) + 4 (r div 2), row 2 slot + r mod 2
  logic [3:0]        bank_request;
  logic [3:0][2:0]   bank_of;
  logic [3:0][7:0]   row_of;
  logic [3:0]        bank_won;
  logic [3:0]        cell_first;
  logic [3:0]        cell_last;
  logic [3:0]        granted_now;
  logic [3:0][6:0]   slot_now;

  always_comb
    for (int p = 0; p < 4; p++) begin
      cell_first[p]   = (word[p] == 4'd0);
      cell_last[p]    = (word[p] == 4'd15);
      granted_now[p]  = (state[p] == CELL_WAIT) & alloc_granted[p];
      slot_now[p]     = (state[p] == CELL_WAIT) ? alloc_slot[p] : cell_slot[p];
      bank_request[p] = is_word[p] & gate_open[p] & (granted_now[p] | (state[p] == CELL_WRITE));
      bank_of[p]      = {word[p][3], word[p][3:2] + word[p][1:0]};
      row_of[p]       = {slot_now[p], word[p][2]};
    end

  // Per partition: alloc at the first word, then write, or drain a dropped
  // cell at one word a cycle
  logic [3:0]        alloc_next;
  logic [3:0]        mark_next;
  logic [3:0]        head_next;
  logic [3:0]        end_next;
  logic              config_next;
  logic [3:0]        issued_next;
  state_e [3:0]      state_next;
  logic [3:0][3:0]   word_next;

  always_comb begin
    consume     = '0;
    alloc_next  = '0;
    mark_next   = '0;
    head_next   = '0;
    end_next    = '0;
    config_next = 1'b0;
    issued_next = '0;
    state_next  = state;
    word_next   = word;

    for (int p = 0; p < 4; p++) begin
      if (issued[p]) begin
        consume[p] = 1'b1;
      end else if (is_head[p] || is_end[p]) begin
        // A header or end inside a cell abandons it
        if (control_grant[p]) begin
          head_next[p]   = is_head[p];
          end_next[p]    = is_end[p];
          issued_next[p] = 1'b1;
          state_next[p]  = CELL_IDLE;
          word_next[p]   = 4'd0;
        end
      end else if (is_config[p]) begin
        if (p == 0) begin
          config_next    = 1'b1;
          issued_next[p] = 1'b1;
        end else begin
          consume[p] = 1'b1;
        end
      end else if (is_word[p]) begin
        unique case (state[p])
          CELL_IDLE:
            if (cell_first[p] && gate_open[p]) begin
              alloc_next[p] = 1'b1;
              state_next[p] = CELL_ASK;
            end else begin
              consume[p]   = 1'b1;
              state_next[p] = CELL_DROP;
              word_next[p] = word[p] + 4'd1;
            end
          CELL_ASK:
            state_next[p] = CELL_WAIT;
          CELL_WAIT,
          CELL_WRITE:
            if (bank_request[p]) begin
              state_next[p] = CELL_WRITE;
              if (bank_won[p]) begin
                consume[p]   = 1'b1;
                mark_next[p] = cell_last[p];
                word_next[p] = word[p] + 4'd1;
                if (cell_last[p])
                  state_next[p] = CELL_IDLE;
              end
            end else begin
              consume[p]   = 1'b1;
              state_next[p] = cell_last[p] ? CELL_IDLE : CELL_DROP;
              word_next[p] = word[p] + 4'd1;
            end
          default: begin
            consume[p]   = 1'b1;
            word_next[p] = word[p] + 4'd1;
            if (cell_last[p])
              state_next[p] = CELL_IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Partition state and control outputs
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n) begin
      state           <= {4{CELL_IDLE}};
      word            <= '0;
      issued          <= '0;
      control_pointer <= 2'd0;
      head_valid      <= '0;
      end_valid       <= '0;
      config_valid    <= 1'b0;
      alloc_valid     <= '0;
      mark_valid      <= '0;
    end else begin
      state        <= state_next;
      word         <= word_next;
      issued       <= issued_next;
      head_valid   <= head_next;
      end_valid    <= end_next;
      config_valid <= config_next;
      alloc_valid  <= alloc_next;
      mark_valid   <= mark_next;
      for (int p = 0; p < 4; p++)
        if (control_grant[p])
          control_pointer <= 2'(p + 1);
    end

  logic control_clk;

  rdc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (|(alloc_next | mark_next | granted_now)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk)
    for (int p = 0; p < 4; p++) begin
      alloc_set[p]  <= gate_set[p];
      alloc_gate[p] <= 3'(gate_index[p][OWNER_BITS-1:0]);
      mark_set[p]   <= gate_set[p];
      mark_gate[p]  <= 3'(gate_index[p][OWNER_BITS-1:0]);
      mark_bin[p]   <= entry_bin[p][0];
      if (granted_now[p])
        cell_slot[p] <= alloc_slot[p];
    end

  // ==========================================================================
  // Bank arbitration and write registers
  // ==========================================================================

  // Round robin per bank among the partitions whose word needs it
  logic [7:0][3:0] bank_grant;
  logic [7:0][1:0] bank_pointer;

  always_comb begin
    bank_won = '0;
    for (int b = 0; b < 8; b++) begin
      bank_grant[b] = '0;
      for (int k = 3; k >= 0; k--)
        if (bank_request[2'(bank_pointer[b] + 2'(k))] && bank_of[2'(bank_pointer[b] + 2'(k))] == 3'(b))
          bank_grant[b] = 4'b0001 << (2'(bank_pointer[b] + 2'(k)));
      bank_won = bank_won | bank_grant[b];
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_pointer <= '0;
      write_valid  <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        write_valid[b] <= |bank_grant[b];
        for (int p = 0; p < 4; p++)
          if (bank_grant[b][p])
            bank_pointer[b] <= 2'(p + 1);
      end
    end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         bank_clk;
    logic         set;
    logic [7:0]   row;
    logic [127:0] data;

    assign write_set[b]  = set;
    assign write_row[b]  = row;
    assign write_data[b] = data;

    rdc_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (|bank_grant[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      set  <= |(bank_grant[b] & gate_set);
      row  <= '0;
      data <= '0;
      for (int p = 0; p < 4; p++)
        if (bank_grant[b][p]) begin
          row  <= row_of[p];
          data <= entry_data[p][0];
        end
    end
  end

endmodule
