// ============================================================================
// scan_shift_top_tb.sv  Scan shift through the placed top and partitions
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  import scan_chains_pkg::*;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shifter u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode
  // Every clock port carries the shift clock, test_mode takes clk_out from
  // clk_core, the resets are held inactive and the functional inputs are low.
  njombe_rdc dut (
    .clk_core       (clk),
    .clk_ing0       (clk),
    .clk_ing1       (clk),
    .clk_ing2       (clk),
    .clk_ing3       (clk),
    .rst_core_n     (1'b1),
    .rst_ing0_n     (1'b1),
    .rst_ing1_n     (1'b1),
    .rst_ing2_n     (1'b1),
    .rst_ing3_n     (1'b1),
    .clk_out        (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing0_valid     (1'b0),
    .ing0_ready     (),
    .ing0_data      ('0),
    .ing0_last      (1'b0),
    .ing1_valid     (1'b0),
    .ing1_ready     (),
    .ing1_data      ('0),
    .ing1_last      (1'b0),
    .ing2_valid     (1'b0),
    .ing2_ready     (),
    .ing2_data      ('0),
    .ing2_last      (1'b0),
    .ing3_valid     (1'b0),
    .ing3_ready     (),
    .ing3_data      ('0),
    .ing3_last      (1'b0),
    .gth_req_valid  (1'b0),
    .gth_req_ready  (),
    .gth_req_window ('0),
    .gth_req_gate   ('0),
    .gth_req_bin    ('0),
    .gth_req_orient (1'b0),
    .gth_req_index  ('0),
    .gth_rsp_valid  (),
    .gth_rsp_kept   (),
    .gth_rsp_closed (),
    .gth_rsp_window (),
    .gth_rsp_data   (),
    .gth_win_valid  (),
    .gth_win_last   (),
    .gth_win_window (),
    .gth_win_gate   (),
    .gth_win_bitmap (),
    .gth_win_dropped()
  );

endmodule
