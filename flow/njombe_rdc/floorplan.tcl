# ============================================================================
# floorplan.tcl  Top strip, blocks, SRAM columns, pins, taps and grid
# ============================================================================

set design njombe_rdc
set blocks {rdc_ingest}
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

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_w [expr {$strip_w + 2 * $top_margin}]
set die_h [expr {$strip_h + 2 * $top_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $top_margin $top_margin \
                   [expr {$die_w - $top_margin}] [expr {$die_h - $top_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The abstract carries no symmetry, and P2 and P3 are placed mirrored
set part_master [$db findMaster rdc_ingest]
$part_master setSymmetryX
$part_master setSymmetryY

# Partition p by the first number in its instance name
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_ingest"} {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "partition [$inst getName] carries no number"
    }
    dict set partitions $index $inst
  }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  error "expected partitions 0 to 3, found [dict keys $partitions]"
}

# Blocks keep their M4 and M5 pins on the top's tracks. Under MY a pin at
# local x lands at X + W - x, so the mirrored origin is offset by half a track.
proc place_block {inst x y orient} {
  set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$orient eq "MY"} {
    set x [expr {[on_track [expr {$x + $width}] 0.048 0.024] - $width}]
  } else {
    set x [on_track $x 0.048 0]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [expr {$x + $width}]
}

set core_x0 $top_margin
set core_y0 $top_margin
set core_x1 [expr {$die_w - $top_margin}]

set x [expr {$core_x0 + $entry_w}]
set p0_east [place_block [dict get $partitions 0] $x $core_y0 R0]
set p1_west [expr {$p0_east + $plain_channel_w}]
set p1_east [place_block [dict get $partitions 1] $p1_west $core_y0 R0]

set p3_west [expr {$core_x1 - $east_margin_w - $part_w}]
place_block [dict get $partitions 3] $p3_west $core_y0 MY
set p2_west [expr {$p3_west - $plain_channel_w - $part_w}]
place_block [dict get $partitions 2] $p2_west $core_y0 MY

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Bank i and set by instance name, as bank pair i holds u_bank_a and u_bank_b
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set name [$inst getName]
    if {![regexp {(\d+)} $name -> index] || ![regexp {u_bank_([ab])} $name -> set]} {
      error "SRAM $name names no bank and set"
    }
    dict set banks $index $set $inst
  }
}
if {[dict size $banks] != 8} {
  error "expected eight bank pairs, found [dict size $banks]"
}

# Column i: Ai mirrored with its pins facing east, the bank-pair channel, then
# Bi with its pins facing west. Columns abut back to back, pinless sides together.
set block_west [expr {$p1_east + $side_gap_w}]
set sram_y0 [expr {$core_y0 + $sram_y}]
foreach index [lsort -integer [dict keys $banks]] {
  set column_x [expr {$block_west + $index * $column_w}]
  place_macro -macro_name [[dict get $banks $index a] getName] \
    -location [list $column_x $sram_y0] -orientation MY -exact
  place_macro -macro_name [[dict get $banks $index b] getName] \
    -location [list [expr {$column_x + $sram_w + $bank_channel_w}] $sram_y0] -orientation R0 -exact
  [dict get $banks $index a] setPlacementStatus FIRM
  [dict get $banks $index b] setPlacementStatus FIRM
}
set block_east [expr {$block_west + 8 * $column_w}]
set block_centre [expr {($block_west + $block_east) / 2}]

# ----------------------------------------------------------------------------
# Rows, plain channels and taps
# ----------------------------------------------------------------------------

# Plain channels between P0 and P1 and between P2 and P3 carry wires only
proc cut_rows_in {x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut_x0 [expr {round($x0 * $dbu)}]
  set cut_x1 [expr {round($x1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 * $dbu || [$box yMax] > $y1 * $dbu} {
      continue
    }
    if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($cut_x0 - $row_x0) / $site_w}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_w
    }
    set right_x [expr {$row_x0 + int(ceil(double($cut_x1 - $row_x0) / $site_w)) * $site_w}]
    set right_sites [expr {($row_x1 - $right_x) / $site_w}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $site_w
    }
  }
}

set part_top [expr {$core_y0 + $part_h}]
foreach {west east} [list $p0_east $p1_west [expr {$p2_west + $part_w}] $p3_west] {
  cut_rows_in $west $east $core_y0 $part_top
  create_blockage -region [list $west $core_y0 $east $part_top]
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ingest ports on the north edge, each straight above the partition pin it feeds
foreach port [port_bits ing*] {
  set bterm [$block findBTerm $port]
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rdc_ingest"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "ingest port $port reaches no partition pin"
  }
  lassign [$target getAvgXY] found x y
  place_pin -pin_name $port -layer M5 \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] $die_h] -force_to_die_boundary
}

# Gather port and output clock on the south edge, centred on the SRAM block
set south_pins [concat [port_bits gth_rsp_data*] \
                       [port_list {gth_req_valid gth_req_ready gth_req_window* gth_req_gate*
                                   gth_req_bin* gth_req_orient gth_req_index* gth_rsp_valid
                                   gth_rsp_kept gth_rsp_closed gth_rsp_window* clk_out}] \
                       [port_list {gth_win_valid gth_win_last gth_win_window* gth_win_gate*
                                   gth_win_dropped* gth_win_bitmap*}]]
set south_step [expr {2 * $track_m45}]
set south_start [on_track [expr {$block_centre - [llength $south_pins] * $south_step / 2}] $track_m45 0.012]
place_pin_row $south_pins M5 south $south_start $south_step

# Clocks, resets and test on the west edge, clocks at mid height apart from the rest
set middle [on_track [expr {$die_h / 2}] $track_m45 0.012]
place_pin_row {clk_core clk_ing0 clk_ing1 clk_ing2 clk_ing3} M4 west \
  [expr {$middle + 10.0}] [expr {-5 * $track_m45 * 2}]
place_pin_row [port_list {rst_core_n rst_ing*}] M4 west \
  [expr {$middle + 20.0}] [expr {-2 * $track_m45 * 2}]
place_pin_row [port_list {scan_en test_mode scan_in* scan_out*}] M4 west \
  [expr {$middle - 4.0}] [expr {-2 * $track_m45}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

source flow/njombe_rdc/pdn.tcl

report_design_area
write_db $build/floorplan.odb
