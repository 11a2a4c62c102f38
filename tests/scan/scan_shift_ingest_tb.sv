// ============================================================================
// scan_shift_ingest_tb.sv  Scan shift through the placed partition
// ============================================================================

`timescale 1ns/1ps

module scan_shift_ingest_tb;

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
  // Both clocks carry the shift clock, the resets are held inactive and the
  // functional inputs are low.
  rdc_ingest dut (
    .clk_ing        (clk),
    .rst_ing_n      (1'b1),
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .ing_valid      (1'b0),
    .ing_ready      (),
    .ing_data       ('0),
    .ing_last       (1'b0),
    .kept_valid     (),
    .kept_ready     (1'b0),
    .kept_kind      (),
    .kept_data      (),
    .kept_bin       (),
    .cfg_part_id    ('0),
    .cfg_toggle     (1'b0),
    .cfg_scale      ('0),
    .cfg_floor      ('0),
    .cfg_next_valid (1'b0),
    .cfg_next_scale ('0),
    .cfg_next_floor ('0),
    .cfg_next_window('0),
    .stat_live      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
