# ============================================================================
# eco.tcl  Top timing repair on the routed, extracted layout
# ============================================================================

set design njombe_rdc
set blocks {rdc_ingest}
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/njombe_rdc/libraries.tcl

read_top_libraries $timing_corners
read_db $build/route.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_partition_layers M2-M7 M4-M7

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

proc read_extraction {file} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $file
  }
  read_constraints_on_wires
}

read_extraction $build/eco_before.spef
stage_report $build/reports/eco_before.rpt \
  "Routed layout before the repair, slow and fast corners, extracted parasitics" {}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The estimates of global route leave a few paths that miss by tens of
# picoseconds once the wires are extracted, some of them ingest bits whose
# hold padding grew past the setup window. They are repaired here on the
# extracted wires, and only the nets whose pins changed are routed again.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental

repair_timing -setup -setup_margin 5

# Hold with the same cells as at global route, and no padding beyond the
# margin on ends that meet it. Sign-off reads the ingest trees to P2 and P3
# about 30 ps later at FF than this extraction does (u_ing2/clk_ing at 293.7
# against 262.2 ps), and P2's ingest bits up to 42 ps worse in all, so the
# repair keeps 42 ps more hold uncertainty on the ingest clocks.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
set before_hold [instance_names]
unset_dont_use $hold_cells
set_clock_uncertainty -hold 50 [get_clocks clk_ing*]
# Sign-off also prices the wide rule of the local roots' and spines' nets at
# minimum width, and reads the spines further apart than this extraction
# does. Its worst path between two spines was 24 ps worse at FF. With the
# late wire delays of those nets taken twice, the ends that sign-off read
# within 6 ps read 5 to 10 ps above it, so hold is repaired to 15 ps that way.
set spine_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"
      && [regexp {^clk_core_(local|spine)} [$net getName]]} {
    lappend spine_nets [get_nets [$net getName]]
  }
}
set_timing_derate -late -clock -net_delay 2.0 $spine_nets
repair_timing -hold -hold_margin 15 -hold_missed_only
set_timing_derate -late -clock -net_delay 1.05 $spine_nets
set_clock_uncertainty -hold 8 [get_clocks clk_ing*]
set_dont_use $hold_cells
lassign [note_hold_buffers $build/grt_hold.txt $build/eco_hold.txt \
           [added_instances $before_hold]] hold_count hold_area

# Only new and resized cells move in the legalization
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net on a new, resized or moved cell are taken up
set block [ord::get_db_block]
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts [format "ECO: %d cells changed, %d nets routed again" $changed [dict size $touched]]

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
fill_rows $vt_tags

set drc_report $build/reports/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
set violations [router_violations $drc_report]

# A further call goes on from the wires of the last one
for {set round 0} {$round < 2 && $violations > 0} {incr round} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  set violations [router_violations $drc_report]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_db $build/eco.odb
read_extraction $build/eco_after.spef
stage_report $build/reports/eco_timing.rpt \
  "Routed layout after the repair, slow and fast corners, extracted parasitics" \
  [concat [hold_figures $hold_count $hold_area] [list router_violations $violations changed_cells $changed]]
