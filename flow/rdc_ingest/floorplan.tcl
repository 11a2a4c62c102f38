# ============================================================================
# floorplan.tcl  Ingest partition outline, pins, taps, grid and scan flops
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/outline.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

read_physical_views
read_libraries
read_verilog $::env(NETLIST)
link_design $design

# Flops are rebuilt before the constraints are read, since rebuilding a flop
# drops any generated clock defined on its pins
scan_swap_flops scan_en
setup_timing

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $part_w $part_h] \
  -core_area [list $part_margin $part_margin \
                   [expr {$part_w - $part_margin}] [expr {$part_h - $part_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North edge, M5, west to east: the ingest port, centred
set north_pins [port_list {ing_valid ing_ready ing_last ing_data*}]
set north_step [expr {4 * $track_m45}]
set north_start [on_track [expr {($part_w - [llength $north_pins] * $north_step) / 2}] $track_m45 0.012]
place_pin_row $north_pins M5 north $north_start $north_step

# East edge, M4, north to south: stream and configuration near the north end,
# where the top's crossbar band is, and the core clock and reset at mid height
set east_pins [port_list {kept_valid kept_ready kept_kind* kept_bin* kept_data* stat_live
                          cfg_toggle cfg_part_id* cfg_scale* cfg_floor* cfg_next_valid
                          cfg_next_scale* cfg_next_floor* cfg_next_window*}]
set east_step [expr {-2 * $track_m45}]
place_pin_row $east_pins M4 east [on_track [expr {$part_h - 2.0}] $track_m45 0.012] $east_step
place_pin_row {clk_core rst_core_n} M4 east \
  [on_track [expr {$part_h / 2}] $track_m45 0.012] [expr {-8 * $track_m45}]

# West edge, M4, north to south: ingest clock and reset at mid height, test below
place_pin_row {clk_ing rst_ing_n} M4 west \
  [on_track [expr {$part_h / 2}] $track_m45 0.012] [expr {-8 * $track_m45}]
set test_pins [port_list {scan_en test_mode scan_in* scan_out*}]
place_pin_row $test_pins M4 west \
  [on_track [expr {$part_h / 2 - 2.0}] $track_m45 0.012] [expr {-2 * $track_m45}]

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

source flow/rdc_ingest/pdn.tcl

report_design_area
write_db $build/floorplan.odb
