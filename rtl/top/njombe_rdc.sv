// ============================================================================
// njombe_rdc.sv  Top level of the radar corner-turn store
// ============================================================================

module njombe_rdc #(
  parameter int BITMAP_GATES = rdc_pkg::BITMAP_GATES
) (
  input  logic         clk_core,
  input  logic         clk_ing0,
  input  logic         clk_ing1,
  input  logic         clk_ing2,
  input  logic         clk_ing3,
  input  logic         rst_core_n,
  input  logic         rst_ing0_n,
  input  logic         rst_ing1_n,
  input  logic         rst_ing2_n,
  input  logic         rst_ing3_n,
  output logic         clk_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [127:0] ing0_data,
  input  logic         ing0_last,
  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [127:0] ing1_data,
  input  logic         ing1_last,
  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [127:0] ing2_data,
  input  logic         ing2_last,
  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [127:0] ing3_data,
  input  logic         ing3_last,
  input  logic         gth_req_valid,
  output logic         gth_req_ready,
  input  logic [3:0]   gth_req_window,
  input  logic [2:0]   gth_req_gate,
  input  logic [6:0]   gth_req_bin,
  input  logic         gth_req_orient,
  input  logic [1:0]   gth_req_index,
  output logic         gth_rsp_valid,
  output logic         gth_rsp_kept,
  output logic         gth_rsp_closed,
  output logic [3:0]   gth_rsp_window,
  output logic [511:0] gth_rsp_data,
  output logic         gth_win_valid,
  output logic         gth_win_last,
  output logic [3:0]   gth_win_window,
  output logic [2:0]   gth_win_gate,
  output logic [127:0] gth_win_bitmap,
  output logic [7:0]   gth_win_dropped
);

  localparam int WINDOW_GATES   = BITMAP_GATES / 2;
  localparam int OWNER_BITS     = $clog2(WINDOW_GATES);
  localparam int GATHER_LATENCY = 5;
  localparam int INDEX_LATENCY  = 2 * GATHER_LATENCY - 5;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_rst_early_n;
  logic [1:0] core_rst_delay;
  logic       core_rst_n;
  logic       out_phase;
  logic       out_rst_n;

  rdc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_early_n)
  );

  // The core logic takes the synchronized reset one output cycle after the
  // gather port does. The port then closes before the logic behind it is in
  // reset, whatever the phase of clk_out, and opens only after it is out.
  always_ff @(posedge clk_core)
    core_rst_delay <= {core_rst_delay[0], core_rst_early_n};

  assign core_rst_n = core_rst_delay[1];

  rdc_clock_div u_clock_div (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .clk_out   (clk_out),
    .out_phase (out_phase),
    .out_rst_n (out_rst_n)
  );

  // ==========================================================================
  // Ingest partitions
  // ==========================================================================

  logic [3:0]        kept_valid;
  logic [3:0]        kept_ready;
  logic [3:0][1:0]   kept_kind;
  logic [3:0][127:0] kept_data;
  logic [3:0][6:0]   kept_bin;
  logic [3:0]        live;

  logic              cfg_toggle;
  logic [15:0]       cfg_scale;
  logic [21:0]       cfg_floor;
  logic              cfg_next_valid;
  logic [15:0]       cfg_next_scale;
  logic [21:0]       cfg_next_floor;
  logic [21:0]       cfg_next_window;

  // Chains 0 to 3 stay open until they are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[rdc_pkg::TOP_CHAINS-1:0];
  assign scan_out[rdc_pkg::TOP_CHAINS-1:0] = '0;

  rdc_ingest u_ing0 (
    .clk_ing         (clk_ing0),
    .rst_ing_n       (rst_ing0_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ing_valid       (ing0_valid),
    .ing_ready       (ing0_ready),
    .ing_data        (ing0_data),
    .ing_last        (ing0_last),
    .kept_valid      (kept_valid[0]),
    .kept_ready      (kept_ready[0]),
    .kept_kind       (kept_kind[0]),
    .kept_data       (kept_data[0]),
    .kept_bin        (kept_bin[0]),
    .cfg_part_id     (2'd0),
    .cfg_toggle      (cfg_toggle),
    .cfg_scale       (cfg_scale),
    .cfg_floor       (cfg_floor),
    .cfg_next_valid  (cfg_next_valid),
    .cfg_next_scale  (cfg_next_scale),
    .cfg_next_floor  (cfg_next_floor),
    .cfg_next_window (cfg_next_window),
    .stat_live       (live[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  rdc_ingest u_ing1 (
    .clk_ing         (clk_ing1),
    .rst_ing_n       (rst_ing1_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ing_valid       (ing1_valid),
    .ing_ready       (ing1_ready),
    .ing_data        (ing1_data),
    .ing_last        (ing1_last),
    .kept_valid      (kept_valid[1]),
    .kept_ready      (kept_ready[1]),
    .kept_kind       (kept_kind[1]),
    .kept_data       (kept_data[1]),
    .kept_bin        (kept_bin[1]),
    .cfg_part_id     (2'd1),
    .cfg_toggle      (cfg_toggle),
    .cfg_scale       (cfg_scale),
    .cfg_floor       (cfg_floor),
    .cfg_next_valid  (cfg_next_valid),
    .cfg_next_scale  (cfg_next_scale),
    .cfg_next_floor  (cfg_next_floor),
    .cfg_next_window (cfg_next_window),
    .stat_live       (live[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  rdc_ingest u_ing2 (
    .clk_ing         (clk_ing2),
    .rst_ing_n       (rst_ing2_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ing_valid       (ing2_valid),
    .ing_ready       (ing2_ready),
    .ing_data        (ing2_data),
    .ing_last        (ing2_last),
    .kept_valid      (kept_valid[2]),
    .kept_ready      (kept_ready[2]),
    .kept_kind       (kept_kind[2]),
    .kept_data       (kept_data[2]),
    .kept_bin        (kept_bin[2]),
    .cfg_part_id     (2'd2),
    .cfg_toggle      (cfg_toggle),
    .cfg_scale       (cfg_scale),
    .cfg_floor       (cfg_floor),
    .cfg_next_valid  (cfg_next_valid),
    .cfg_next_scale  (cfg_next_scale),
    .cfg_next_floor  (cfg_next_floor),
    .cfg_next_window (cfg_next_window),
    .stat_live       (live[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  rdc_ingest u_ing3 (
    .clk_ing         (clk_ing3),
    .rst_ing_n       (rst_ing3_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ing_valid       (ing3_valid),
    .ing_ready       (ing3_ready),
    .ing_data        (ing3_data),
    .ing_last        (ing3_last),
    .kept_valid      (kept_valid[3]),
    .kept_ready      (kept_ready[3]),
    .kept_kind       (kept_kind[3]),
    .kept_data       (kept_data[3]),
    .kept_bin        (kept_bin[3]),
    .cfg_part_id     (2'd3),
    .cfg_toggle      (cfg_toggle),
    .cfg_scale       (cfg_scale),
    .cfg_floor       (cfg_floor),
    .cfg_next_valid  (cfg_next_valid),
    .cfg_next_scale  (cfg_next_scale),
    .cfg_next_floor  (cfg_next_floor),
    .cfg_next_window (cfg_next_window),
    .stat_live       (live[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // ==========================================================================
  // Write crossbar, window state and configuration
  // ==========================================================================

  logic [3:0]        head_valid;
  logic [3:0][23:0]  head_gate;
  logic [3:0]        head_train;
  logic [3:0]        end_valid;
  logic [3:0][127:0] end_bitmap;
  logic              config_valid;
  logic [15:0]       config_scale;
  logic [21:0]       config_floor;
  logic [3:0]        gate_open;
  logic [3:0]        gate_set;
  logic [3:0][2:0]   gate_index;

  logic [3:0]        alloc_valid;
  logic [3:0]        alloc_set;
  logic [3:0][2:0]   alloc_gate;
  logic [3:0]        alloc_granted;
  logic [3:0][6:0]   alloc_slot;
  logic [3:0]        mark_valid;
  logic [3:0]        mark_set;
  logic [3:0][2:0]   mark_gate;
  logic [3:0][6:0]   mark_bin;
  logic [3:0]        trim_valid;
  logic [3:0]        trim_set;
  logic [3:0][2:0]   trim_gate;
  logic [3:0][127:0] trim_bitmap;

  logic [1:0]        set_clear;
  logic [1:0]        set_readable;
  logic [1:0][3:0]   set_window;

  logic [7:0]        write_valid;
  logic [7:0]        write_set;
  logic [7:0][7:0]   write_row;
  logic [7:0][127:0] write_data;

  rdc_wr_xbar #(
    .WINDOW_GATES (WINDOW_GATES)
  ) u_wr_xbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .kept_valid    (kept_valid),
    .kept_ready    (kept_ready),
    .kept_kind     (kept_kind),
    .kept_data     (kept_data),
    .kept_bin      (kept_bin),
    .head_valid    (head_valid),
    .head_gate     (head_gate),
    .head_train    (head_train),
    .end_valid     (end_valid),
    .end_bitmap    (end_bitmap),
    .config_valid  (config_valid),
    .config_scale  (config_scale),
    .config_floor  (config_floor),
    .gate_open     (gate_open),
    .gate_set      (gate_set),
    .gate_index    (gate_index),
    .alloc_valid   (alloc_valid),
    .alloc_set     (alloc_set),
    .alloc_gate    (alloc_gate),
    .alloc_granted (alloc_granted),
    .alloc_slot    (alloc_slot),
    .mark_valid    (mark_valid),
    .mark_set      (mark_set),
    .mark_gate     (mark_gate),
    .mark_bin      (mark_bin),
    .write_valid   (write_valid),
    .write_set     (write_set),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  rdc_window #(
    .WINDOW_GATES (WINDOW_GATES)
  ) u_window (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_gate    (head_gate),
    .head_train   (head_train),
    .end_valid    (end_valid),
    .end_bitmap   (end_bitmap),
    .live         (live),
    .gate_open    (gate_open),
    .gate_set     (gate_set),
    .gate_index   (gate_index),
    .trim_valid   (trim_valid),
    .trim_set     (trim_set),
    .trim_gate    (trim_gate),
    .trim_bitmap  (trim_bitmap),
    .set_clear    (set_clear),
    .set_readable (set_readable),
    .set_window   (set_window)
  );

  rdc_config #(
    .WINDOW_GATES (WINDOW_GATES)
  ) u_config (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .record_valid    (config_valid),
    .record_scale    (config_scale),
    .record_floor    (config_floor),
    .head_valid      (head_valid),
    .head_gate       (head_gate),
    .live            (live),
    .cfg_toggle      (cfg_toggle),
    .cfg_scale       (cfg_scale),
    .cfg_floor       (cfg_floor),
    .cfg_next_valid  (cfg_next_valid),
    .cfg_next_scale  (cfg_next_scale),
    .cfg_next_floor  (cfg_next_floor),
    .cfg_next_window (cfg_next_window)
  );

  // ==========================================================================
  // Bitmap store and slot lookup
  // ==========================================================================

  logic                  read_set;
  logic [OWNER_BITS-1:0] read_gate;
  logic                  read_request;
  logic                  read_record;
  logic [127:0]          request_bitmap;
  logic [127:0]          request_owners;
  logic [127:0]          record_bitmap;
  logic [7:0]            record_dropped;

  logic                  index_valid;
  logic [6:0]            index_bin;
  logic                  index_orient;
  logic [1:0]            index_subarray;
  logic                  index_kept;
  logic [7:0]            bank_read_valid;
  logic [7:0][7:0]       bank_read_row;
  logic                  bank_read_set;
  logic [7:0][127:0]     bank_read_data;

  rdc_bitmap_rf #(
    .WINDOW_GATES (WINDOW_GATES)
  ) u_bitmap_rf (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear          (set_clear),
    .alloc_valid    (alloc_valid),
    .alloc_set      (alloc_set),
    .alloc_gate     (alloc_gate),
    .alloc_granted  (alloc_granted),
    .alloc_slot     (alloc_slot),
    .mark_valid     (mark_valid),
    .mark_set       (mark_set),
    .mark_gate      (mark_gate),
    .mark_bin       (mark_bin),
    .trim_valid     (trim_valid),
    .trim_set       (trim_set),
    .trim_gate      (trim_gate),
    .trim_bitmap    (trim_bitmap),
    .read_set       (read_set),
    .read_gate      (read_gate),
    .read_request   (read_request),
    .read_record    (read_record),
    .request_bitmap (request_bitmap),
    .request_owners (request_owners),
    .record_bitmap  (record_bitmap),
    .record_dropped (record_dropped)
  );

  rdc_index #(
    .LATENCY (INDEX_LATENCY)
  ) u_index (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request_valid    (index_valid),
    .request_bin      (index_bin),
    .request_orient   (index_orient),
    .request_subarray (index_subarray),
    .request_bitmap   (request_bitmap),
    .request_owners   (request_owners),
    .read_valid       (bank_read_valid),
    .read_row         (bank_read_row),
    .kept             (index_kept)
  );

  // ==========================================================================
  // Gather port
  // ==========================================================================

  rdc_gather #(
    .WINDOW_GATES   (WINDOW_GATES),
    .GATHER_LATENCY (GATHER_LATENCY)
  ) u_gather (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .core_rst_early_n (core_rst_early_n),
    .out_phase        (out_phase),
    .clk_out          (clk_out),
    .out_rst_n        (out_rst_n),
    .scan_en          (scan_en),
    .gth_req_valid    (gth_req_valid),
    .gth_req_ready    (gth_req_ready),
    .gth_req_window   (gth_req_window),
    .gth_req_gate     (gth_req_gate),
    .gth_req_bin      (gth_req_bin),
    .gth_req_orient   (gth_req_orient),
    .gth_req_index    (gth_req_index),
    .gth_rsp_valid    (gth_rsp_valid),
    .gth_rsp_kept     (gth_rsp_kept),
    .gth_rsp_closed   (gth_rsp_closed),
    .gth_rsp_window   (gth_rsp_window),
    .gth_rsp_data     (gth_rsp_data),
    .gth_win_valid    (gth_win_valid),
    .gth_win_last     (gth_win_last),
    .gth_win_window   (gth_win_window),
    .gth_win_gate     (gth_win_gate),
    .gth_win_bitmap   (gth_win_bitmap),
    .gth_win_dropped  (gth_win_dropped),
    .set_readable     (set_readable),
    .set_window       (set_window),
    .set_clear        (set_clear),
    .read_set         (read_set),
    .read_gate        (read_gate),
    .read_request     (read_request),
    .read_record      (read_record),
    .record_bitmap    (record_bitmap),
    .record_dropped   (record_dropped),
    .index_valid      (index_valid),
    .index_bin        (index_bin),
    .index_orient     (index_orient),
    .index_subarray   (index_subarray),
    .index_kept       (index_kept),
    .bank_read_set    (bank_read_set),
    .bank_read_data   (bank_read_data)
  );

  // ==========================================================================
  // Bank pairs
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : g_bank
    rdc_bank_pair u_bank_pair (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .write_valid (write_valid[i]),
      .write_set   (write_set[i]),
      .write_row   (write_row[i]),
      .write_data  (write_data[i]),
      .read_valid  (bank_read_valid[i]),
      .read_set    (bank_read_set),
      .read_row    (bank_read_row[i]),
      .read_data   (bank_read_data[i])
    );
  end

endmodule
