# ============================================================================
# njombe_rdc.tcl  Top on the released database with the ECO'd partition
# ============================================================================

set design njombe_rdc
set blocks {rdc_ingest}
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/common/final.tcl
source flow/njombe_rdc/libraries.tcl

# The top's netlist does not change. Its timing does only where the
# partition's new views differ from the released ones, so the layout is timed
# with them and only the ends that they take below the margins are repaired.
set release $::env(RELEASE_BUILD)
read_top_libraries $timing_corners
read_db $release/final.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_partition_layers M2-M7 M4-M7

set block [ord::get_db_block]

proc read_extraction {file} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $file
  }
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

read_extraction $build/eco_before.spef
stage_report $build/reports/eco_before.rpt \
  "Released top with the ECO'd partition's views, slow and fast corners, extracted parasitics" {}

# ----------------------------------------------------------------------------
# Ends that the new views move
# ----------------------------------------------------------------------------

# The release's own repair held setup to 5 ps and hold to 0 ps at every
# corner, so an end below those counts as moved by the new views
set setup_margin 5
set hold_margin  0
set missed [dict create]
foreach scene [sta::scenes] {
  foreach {side margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay $side -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[sta::time_sta_ui [$path slack]] < $margin} {
        dict set missed [get_full_name [$path pin]] $side
      }
    }
  }
}
puts [format "ECO: %d ends below the margins with the new views" [dict size $missed]]

set before [cell_states]
set before_hold [instance_names]
if {[dict size $missed] > 0} {
  remove_fillers
  global_route -start_incremental
  if {"max" in [dict values $missed]} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"min" in [dict values $missed]} {
    set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    set_dont_use $hold_cells
  }

  # Only new and resized cells move in the legalization
  set held {}
  foreach inst [$block getInsts] {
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

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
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
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
  fill_rows $vt_tags

  set drc_report $build/reports/eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  set violations [router_violations $drc_report]
  for {set round 0} {$round < 2 && $violations > 0} {incr round} {
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
      -verbose 1
    set violations [router_violations $drc_report]
  }
} else {
  set violations 0
}

lassign [note_hold_buffers $release/final_hold.txt $build/final_hold.txt \
           [added_instances $before_hold]] hold_count hold_area

# ----------------------------------------------------------------------------
# Changes against the release
# ----------------------------------------------------------------------------

set after [cell_states]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    dict incr counts added
  } else {
    lassign [dict get $before $name] master location
    if {$master ne [lindex $state 0]} {
      dict incr counts resized
    }
    if {$location ne [lindex $state 1]} {
      dict incr counts moved
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
  }
}
set stream [open $build/reports/eco_changes.txt w]
puts $stream "Top on the released database with the ECO'd partition"
puts $stream ""
puts $stream [format "%-28s %8d" "ends below the margins" [dict size $missed]]
dict for {label count} $counts {
  puts $stream [format "%-28s %8d" "cells $label" $count]
}
puts $stream [format "%-28s %8d" "router violations" $violations]
dict for {name side} $missed {
  puts $stream "moved    $side $name"
}
close $stream

# ----------------------------------------------------------------------------
# Layout files, parasitics, GDS and picture
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

read_extraction $build/final.spef
stage_report $build/reports/eco_timing.rpt \
  "Top after the ECO, slow and fast corners, extracted parasitics" \
  [concat [hold_figures $hold_count $hold_area] [list router_violations $violations]]

# The partition comes in as its ECO'd GDS. The SRAMs have no layout in the
# platform and stay empty boxes, as in the stock flow.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/njombe_rdc/gds_merge.py --def $build/final.def --top $design \
  --tech $platform_dir/KLayout/asap7.lyt --lef {*}[lef_files] \
  --gds {*}[cell_gds_files] $::env(PARTITION_GDS) \
  --empty $sram_master --out $build/final.gds > $build/final_gds.log 2>@1

write_picture $build/final.def $build/final.png [lef_files]
file copy -force $release/reports/scan_chains.rpt $build/reports/scan_chains.rpt
