// ============================================================================
// rdc_gather.sv  Gather port, request pipeline, lanes and window records
// ============================================================================

module rdc_gather #(
  parameter int  WINDOW_GATES   = 4,
  parameter int  GATHER_LATENCY = 5,
  localparam int OWNER_BITS     = $clog2(WINDOW_GATES),
  localparam int INDEX_LATENCY  = 2 * GATHER_LATENCY - 5
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  core_rst_early_n,
  input  logic                  out_phase,
  input  logic                  clk_out,
  input  logic                  out_rst_n,
  input  logic                  scan_en,
  input  logic                  gth_req_valid,
  output logic                  gth_req_ready,
  input  logic [3:0]            gth_req_window,
  input  logic [2:0]            gth_req_gate,
  input  logic [6:0]            gth_req_bin,
  input  logic                  gth_req_orient,
  input  logic [1:0]            gth_req_index,
  output logic                  gth_rsp_valid,
  output logic                  gth_rsp_kept,
  output logic                  gth_rsp_closed,
  output logic [3:0]            gth_rsp_window,
  output logic [511:0]          gth_rsp_data,
  output logic                  gth_win_valid,
  output logic                  gth_win_last,
  output logic [3:0]            gth_win_window,
  output logic [2:0]            gth_win_gate,
  output logic [127:0]          gth_win_bitmap,
  output logic [7:0]            gth_win_dropped,
  input  logic [1:0]            set_readable,
  input  logic [1:0][3:0]       set_window,
  input  logic [1:0]            set_clear,
  output logic                  read_set,
  output logic [OWNER_BITS-1:0] read_gate,
  output logic                  read_request,
  output logic                  read_record,
  input  logic [127:0]          record_bitmap,
  input  logic [7:0]            record_dropped,
  output logic                  index_valid,
  output logic [6:0]            index_bin,
  output logic                  index_orient,
  output logic [1:0]            index_subarray,
  input  logic                  index_kept,
  output logic                  bank_read_set,
  input  logic [7:0][127:0]     bank_read_data
);

  // out_phase is high in the first core cycle of every clk_out cycle. Core
  // registers read by clk_out flops change only on the edge that ends such a
  // cycle, so their data holds across every clk_out edge.

  // ==========================================================================
  // Request port (clk_out)
  // ==========================================================================

  logic       request_clk;
  logic       request_valid;
  logic [3:0] request_window;
  logic [2:0] request_gate;
  logic [6:0] request_bin;
  logic       request_orient;
  logic [1:0] request_index;

  // The early copy of the core reset closes the port at least one core cycle
  // before the pipeline behind it is cleared.
  always_ff @(posedge clk_out)
    if (!out_rst_n) begin
      gth_req_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      gth_req_ready <= core_rst_early_n & core_rst_n;
      request_valid <= gth_req_valid & gth_req_ready;
    end

  rdc_clock_gate u_request_gate (
    .clk         (clk_out),
    .enable      (gth_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_window <= gth_req_window;
    request_gate   <= gth_req_gate;
    request_bin    <= gth_req_bin;
    request_orient <= gth_req_orient;
    request_index  <= gth_req_index;
  end

  // ==========================================================================
  // Core capture and set check
  // ==========================================================================

  logic       capture_clk;
  logic       capture_valid;
  logic [3:0] capture_window;
  logic [2:0] capture_gate;
  logic [6:0] capture_bin;
  logic       capture_orient;
  logic [1:0] capture_index;
  logic       capture_set;
  logic       capture_open;
  logic       capture_gate_ok;

  always_ff @(posedge clk_core)
    if (!core_rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= out_phase & request_valid;

  rdc_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (out_phase & request_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_window <= request_window;
    capture_gate   <= request_gate;
    capture_bin    <= request_bin;
    capture_orient <= request_orient;
    capture_index  <= request_index;
  end

  assign capture_set     = capture_window[0];
  assign capture_open    = set_readable[capture_set]
                           & (set_window[capture_set] == capture_window)
                           & ~set_clear[capture_set];
  assign capture_gate_ok = ({1'b0, capture_gate} < 4'(WINDOW_GATES));

  // ==========================================================================
  // Bitmap read port
  // ==========================================================================

  // A request reads in the second core cycle of an output cycle and a window
  // record in the first, so the two never meet. The address is registered
  // for the cycle ahead, which keeps a select off the wide read multiplexer.
  logic                  record_busy;
  logic                  record_set;
  logic [2:0]            record_gate;
  logic [3:0]            record_window;
  logic                  record_step;
  logic [1:0]            record_start;
  logic                  record_choice;
  logic                  record_next_set;
  logic [OWNER_BITS-1:0] record_next_gate;

  assign record_step      = record_busy & out_phase;
  assign record_next_set  = (|record_start) ? record_choice : record_set;
  assign record_next_gate = (|record_start) ? '0 : record_gate[OWNER_BITS-1:0];

  always_ff @(posedge clk_core)
    if (out_phase) begin
      read_set  <= request_window[0];
      read_gate <= request_gate[OWNER_BITS-1:0];
    end else begin
      read_set  <= record_next_set;
      read_gate <= record_next_gate;
    end

  assign read_request = capture_valid;
  assign read_record  = record_step;

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  // Stage 0 presents the request to the index. The index answers into stage
  // INDEX_LATENCY, where the bank pairs register their read addresses, and
  // the last stage is read while the banks deliver their data.
  localparam int DEPTH = INDEX_LATENCY + 2;

  logic                  pipe_clk;
  logic [DEPTH-1:0]      stage_valid;
  logic [DEPTH-1:0]      stage_live;
  logic [DEPTH-1:0]      stage_closed;
  logic [DEPTH-1:0][3:0] stage_window;
  logic [DEPTH-1:0]      stage_orient;
  logic [DEPTH-1:0][1:0] stage_index;
  logic [6:0]            stage_bin;
  logic [1:0]            stage_kept;

  rdc_clock_gate u_pipe_gate (
    .clk         (clk_core),
    .enable      (capture_valid | (|stage_valid) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk)
    if (!core_rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-2:0], capture_valid};

  // A reclaim of the set while the request is in flight closes it
  always_ff @(posedge pipe_clk) begin
    stage_live[0]   <= capture_open & capture_gate_ok;
    stage_closed[0] <= ~capture_open;
    stage_window[0] <= capture_window;
    stage_orient[0] <= capture_orient;
    stage_index[0]  <= capture_index;
    stage_bin       <= capture_bin;
    for (int k = 1; k < DEPTH; k++) begin
      stage_live[k]   <= stage_live[k-1] & ~set_clear[stage_window[k-1][0]];
      stage_closed[k] <= stage_closed[k-1] | set_clear[stage_window[k-1][0]];
      stage_window[k] <= stage_window[k-1];
      stage_orient[k] <= stage_orient[k-1];
      stage_index[k]  <= stage_index[k-1];
    end
    stage_kept <= {stage_kept[0], index_kept};
  end

  assign index_valid    = stage_valid[0] & stage_live[0];
  assign index_bin      = stage_bin;
  assign index_orient   = stage_orient[0];
  assign index_subarray = stage_index[0];
  assign bank_read_set  = stage_window[INDEX_LATENCY-1][0];

  // ==========================================================================
  // Response check and lane selection
  // ==========================================================================

  // Lane j reads bank {b2, b1:b0} with b1:b0 = index + j, and b2 taken from
  // the row index for a row subarray or from lane j for a column subarray.
  localparam int LAST = DEPTH - 1;

  logic            final_clk;
  logic            final_valid;
  logic            final_kept;
  logic            final_closed;
  logic [3:0]      final_window;
  logic [3:0][7:0] lane_select;
  logic            last_set;
  logic            last_kept;
  logic [3:0][7:0] last_select;

  assign last_set  = stage_window[LAST][0];
  assign last_kept = stage_valid[LAST] & stage_live[LAST] & stage_kept[1] & ~set_clear[last_set];

  always_comb
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 8; b++)
        last_select[j][b] = last_kept
                            & (b[1:0] == stage_index[LAST] + j[1:0])
                            & (b[2] == (stage_orient[LAST] ? j[1] : stage_index[LAST][1]));

  rdc_clock_gate u_final_gate (
    .clk         (clk_core),
    .enable      ((out_phase & (stage_valid[LAST] | final_valid)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk)
    if (!core_rst_n) begin
      final_valid  <= 1'b0;
      final_kept   <= 1'b0;
      final_closed <= 1'b0;
      final_window <= 4'd0;
      lane_select  <= '0;
    end else begin
      final_valid  <= stage_valid[LAST];
      final_kept   <= last_kept;
      final_closed <= stage_valid[LAST] & (stage_closed[LAST] | set_clear[last_set]);
      final_window <= stage_window[LAST];
      lane_select  <= last_select;
    end

  // ==========================================================================
  // Response port (clk_out)
  // ==========================================================================

  logic         response_clk;
  logic [511:0] lanes;

  always_comb
    for (int j = 0; j < 4; j++) begin
      lanes[128*j +: 128] = '0;
      for (int b = 0; b < 8; b++)
        lanes[128*j +: 128] = lanes[128*j +: 128] | ({128{lane_select[j][b]}} & bank_read_data[b]);
    end

  always_ff @(posedge clk_out)
    if (!out_rst_n) begin
      gth_rsp_valid  <= 1'b0;
      gth_rsp_kept   <= 1'b0;
      gth_rsp_closed <= 1'b0;
      gth_rsp_window <= 4'd0;
    end else begin
      gth_rsp_valid  <= final_valid;
      gth_rsp_kept   <= final_kept;
      gth_rsp_closed <= final_closed;
      gth_rsp_window <= final_window;
    end

  rdc_clock_gate u_response_gate (
    .clk         (clk_out),
    .enable      (final_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk)
    gth_rsp_data <= lanes;

  // ==========================================================================
  // Window records
  // ==========================================================================

  // Both sets can turn readable together when a partition stops being live,
  // and the older window is then sent first.
  logic [1:0] readable_last;
  logic [1:0] record_pending;
  logic [1:0] record_ready;
  logic       record_final;
  logic       record_abort;
  logic       record_lost;
  logic       entry_clk;
  logic       entry_valid;
  logic       entry_last;
  logic       entry_lost;
  logic [2:0] entry_gate;
  logic [3:0] entry_window;

  // A set reclaimed in this cycle already shows its new window, so it starts
  // no group. A group whose set is reclaimed before its first bitmap read
  // sends nothing, as the window then has no record to send.
  assign record_ready  = record_pending & ~set_clear;
  assign record_choice = record_ready[1] & (~record_ready[0] | (set_window[0] - set_window[1] == 4'd1));
  assign record_start  = (record_busy | ~(|record_ready)) ? 2'b00 : (record_choice ? 2'b10 : 2'b01);
  assign record_final  = (record_gate == 3'(WINDOW_GATES - 1));
  assign record_abort  = record_busy & ~out_phase & (record_gate == 3'd0) & set_clear[record_set];

  always_ff @(posedge clk_core)
    if (!core_rst_n) begin
      readable_last  <= '0;
      record_pending <= '0;
      record_busy    <= 1'b0;
    end else begin
      readable_last  <= set_readable;
      record_pending <= (record_pending | (set_readable & ~readable_last)) & ~record_start & ~set_clear;
      if (|record_start)
        record_busy <= 1'b1;
      else if (record_abort || (record_step && record_final))
        record_busy <= 1'b0;
    end

  // A header with training data can reclaim the set while its records go
  // out. The bitmap store is cleared on the edge after set_clear, so every
  // record read from the next cycle on is sent as lost.
  always_ff @(posedge clk_core)
    if (!core_rst_n)
      record_lost <= 1'b0;
    else if (|record_start)
      record_lost <= 1'b0;
    else if (record_busy && set_clear[record_set])
      record_lost <= 1'b1;

  always_ff @(posedge clk_core)
    if (|record_start) begin
      record_set    <= record_choice;
      record_gate   <= 3'd0;
      record_window <= set_window[record_choice];
    end else if (record_step) begin
      record_gate <= record_gate + 3'd1;
    end

  rdc_clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      ((out_phase & (record_busy | entry_valid)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk)
    if (!core_rst_n) begin
      entry_valid  <= 1'b0;
      entry_last   <= 1'b0;
      entry_lost   <= 1'b0;
      entry_gate   <= 3'd0;
      entry_window <= 4'd0;
    end else begin
      entry_valid  <= record_step;
      entry_last   <= record_step & record_final;
      entry_lost   <= record_lost;
      entry_gate   <= record_gate;
      entry_window <= record_window;
    end

  always_ff @(posedge clk_out)
    if (!out_rst_n) begin
      gth_win_valid  <= 1'b0;
      gth_win_last   <= 1'b0;
      gth_win_window <= 4'd0;
      gth_win_gate   <= 3'd0;
    end else begin
      gth_win_valid  <= entry_valid;
      gth_win_last   <= entry_last;
      gth_win_window <= entry_window;
      gth_win_gate   <= entry_gate;
    end

  logic window_clk;

  rdc_clock_gate u_window_gate (
    .clk         (clk_out),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // A lost record carries a zero bitmap and a drop count of 255, above the
  // 128 cells that a gate can drop
  always_ff @(posedge window_clk) begin
    gth_win_bitmap  <= record_bitmap & ~{128{entry_lost}};
    gth_win_dropped <= record_dropped | {8{entry_lost}};
  end

endmodule
