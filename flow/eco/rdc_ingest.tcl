# ============================================================================
# rdc_ingest.tcl  Functional ECO on the routed partition
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/common/final.tcl
source flow/common/scan.tcl

set release $::env(RELEASE_BUILD)
read_corner_libraries $timing_corners
read_db $release/final.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_partition_layers M2-M5 M4-M5

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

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

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

read_extraction $build/eco_before.spef
stage_report $build/reports/eco_before.rpt \
  "Released layout before the ECO, slow and fast corners, extracted parasitics" {}

set before [cell_states]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The patch names cells and nets of the released netlist, which the database
# keeps. A removed cell must still have the pins that the patch saw, or the
# database has moved away from that netlist and the patch does not apply.
set stream [open $build/patch.txt r]
set patch [split [string trim [read $stream]] "\n"]
close $stream

set added   {}
set removed {}
set touched [dict create]
foreach line $patch {
  set kind [lindex $line 0]
  if {$kind eq "rewire"} {
    error "patch rewires pins of kept cells, which this script does not apply: $line"
  }
  if {$kind ne "remove"} {
    continue
  }
  lassign $line kind name master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch removes $name, which the database does not hold"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      error "$name/$pin is not on $net in the database"
    }
    dict set touched $net 1
  }
  lappend removed [list $name [centre $inst]]
  odb::dbInst_destroy $inst
}

# New registers are built as their scan twins, with the flavour and drive
# that synthesis chose. Their clock pin names the clock's port, and is joined
# to a leaf of that clock's tree once the register is placed.
set clock_roots [dict create]
foreach line $patch {
  lassign $line kind name master pins
  if {$kind ne "add"} {
    continue
  }
  set register [regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive flavour]
  if {$register} {
    set master SDF${edge}x${drive}_$flavour
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  foreach {pin net_name} $pins {
    if {$register && $pin eq "CLK"} {
      if {[$block findBTerm $net_name] eq "NULL"} {
        error "$name is clocked by $net_name, which is not a port"
      }
      dict set clock_roots $name $net_name
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
  lappend added [list $name $register]
}
global_connect
puts [format "Patch: %d cells removed, %d added" [llength $removed] [llength $added]]

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the kept cells that it joins, or of
# the removed cell whose output it takes over. Cells that join only new cells
# follow those in a second pass.
proc joined_centre {inst placed targets} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set name [$cell getName]
      if {$cell eq $inst || ![dict exists $placed $name]} {
        continue
      }
      if {[dict exists $targets $name]} {
        lassign [dict get $targets $name] x y
      } else {
        lassign [centre $cell] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![is_fill $inst]} {
    dict set placed [$inst getName] 1
  }
}
set targets [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach item $added {
    set name [lindex $item 0]
    if {[dict exists $targets $name]} {
      continue
    }
    set target [joined_centre [$block findInst $name] $placed $targets]
    if {$target ne {}} {
      dict set targets $name $target
      dict set placed $name 1
    }
  }
}

# Fill cells around each start point make room. The kept cells are locked,
# so the legalization moves only the new cells into the room made.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cleared {}
foreach item $added {
  set name [lindex $item 0]
  if {![dict exists $targets $name]} {
    error "$name joins no placed cell"
  }
  set inst [$block findInst $name]
  lassign [dict get $targets $name] x y
  set half_width [expr {max([[$inst getMaster] getWidth], 2 * $dbu)}]
  set x0 [expr {$x - $half_width}]
  set x1 [expr {$x + $half_width}]
  set y0 [expr {$y - 2 * $row_height}]
  set y1 [expr {$y + 2 * $row_height}]
  foreach fill [$block getInsts] {
    if {![is_fill $fill]} {
      continue
    }
    set box [$fill getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend cleared [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
  puts [format "Place: %s near %.2f %.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock and scan of new registers
# ----------------------------------------------------------------------------

# A new register takes the leaf clock net of the nearest register on its
# clock, and joins a scan chain between the two neighbours of that clock
# whose link it lengthens least. The chain keeps its order otherwise.
# Names are kept as the release's report writes them, escapes and all
set stream [open $release/reports/scan_chains.order r]
set order {}
foreach line [split [string trim [read $stream]] "\n"] {
  if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
    error "unreadable chain order line: $line"
  }
  lappend order [list $chain $name]
}
close $stream

# Port behind a clock pin through buffers and inverters only, or empty where
# a clock gate or other logic lies on the way
proc ungated_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    set inst [$object getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc flop_distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set inserted {}
foreach item $added {
  lassign $item name register
  if {!$register} {
    continue
  }
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  set root [dict get $clock_roots $name]

  # Candidate links, nearest first, checked for their clock only near the end
  set links {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    lassign [lindex $order [expr {$i - 1}]] chain_a name_a
    lassign [lindex $order $i] chain_b name_b
    if {$chain_a ne $chain_b} {
      continue
    }
    set a [$block findInst $name_a]
    set b [$block findInst $name_b]
    set cost [expr {[flop_distance $a $inst] + [flop_distance $inst $b] - [flop_distance $a $b]}]
    lappend links [list $cost $i $a $b]
  }
  set link ""
  foreach candidate [lsort -integer -index 0 $links] {
    lassign $candidate cost i a b
    if {[clock_root $a] eq $root && [clock_root $b] eq $root} {
      set link $candidate
      break
    }
  }
  if {$link eq ""} {
    error "no scan link on $root for $name"
  }
  lassign $link cost i a b

  # Leaf net of the nearest register that the clock reaches ungated, as the
  # patch has it
  set clock_net ""
  set best 0
  foreach other [$block getInsts] {
    if {![is_scan_flop $other] || $other eq $inst} {
      continue
    }
    set distance [flop_distance $other $inst]
    if {($clock_net eq "" || $distance < $best)
        && [ungated_clock_port [$other findITerm CLK]] eq $root} {
      set clock_net [[$other findITerm CLK] getNet]
      set best $distance
    }
  }
  if {$clock_net eq ""} {
    error "no register on an ungated leaf of $root"
  }
  $clock_iterm connect $clock_net
  dict set touched [$clock_net getName] 1

  # Splice into the chain after a
  set si_net [[$b findITerm SI] getNet]
  [$b findITerm SI] disconnect
  [$inst findITerm SI] connect $si_net
  [$b findITerm SI] connect [output_net $block $inst]
  [$inst findITerm SE] connect [[$b findITerm SE] getNet]
  foreach pin {SI SE QN} {
    dict set touched [[[$inst findITerm $pin] getNet] getName] 1
  }
  set chain [lindex $order $i 0]
  set order [linsert $order $i [list $chain $name]]
  lappend inserted [list $name $chain [$a getName] [$b getName] $clock_net]
  puts [format "Scan: %s in chain %s between %s and %s, clock %s" $name $chain \
          [$a getName] [$b getName] [$clock_net getName]]
}

# Chain report of the release with the lengths of the chains that grew
set stream [open $release/reports/scan_chains.rpt r]
set lines [split [read $stream] "\n"]
close $stream
set counts [dict create]
foreach item $order {
  dict incr counts [lindex $item 0]
}
set stream [open $build/reports/scan_chains.rpt w]
foreach line $lines {
  if {[regexp {^(\d+)(\s+\S+\s+\S+\s+)(\d+)(\s+\d+ )(\S+)(\s+.*)$} $line -> chain middle flops latches inverted trees]} {
    set flops [dict get $counts $chain]
    set line [format "%-6s %-12s %-13s %7d %8d %-9s %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
                $flops [string trim $latches] [expr {$flops % 2 ? "yes" : "no"}] [string trim $trees]]
  } elseif {[regexp {^Scan chains, } $line]} {
    set line "Scan chains of the release, with the ECO's registers spliced in"
  } elseif {[regexp {^Flops (\d+)(,.*)$} $line -> flops rest]} {
    set line "Flops [llength $order]$rest"
  }
  puts $stream $line
}
close $stream
set stream [open $build/reports/scan_chains.order w]
puts $stream [join [lmap item $order {format "%-4d %s" {*}$item}] "\n"]
close $stream

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of every net with a changed pin are taken up and routed again. The
# wires of all other nets stay as the release routed them.
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL"} {
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
fill_rows $vt_tags

set drc_report $build/reports/eco_drc.rpt
file delete $drc_report $build/reports/eco_paths.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M5 \
  -verbose 1
set violations [router_violations $drc_report]
for {set round 0} {$round < 2 && $violations > 0} {incr round} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M5 \
    -verbose 1
  set violations [router_violations $drc_report]
}

# ----------------------------------------------------------------------------
# Changes against the release
# ----------------------------------------------------------------------------

set after [cell_states]
set cells_added {}
set cells_removed {}
set cells_moved {}
set cells_resized {}
set fill_changed 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend cells_added $name
    continue
  }
  lassign [dict get $before $name] master location
  if {[regexp {^(FILLER|DECAP)} $master]} {
    if {[dict get $before $name] ne $state} {
      incr fill_changed
    }
    continue
  }
  if {$master ne [lindex $state 0]} {
    lappend cells_resized $name
  }
  if {$location ne [lindex $state 1]} {
    lappend cells_moved $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend cells_removed $name
  }
}
set fill_added 0
set logic_added {}
foreach name $cells_added {
  if {[is_fill [$block findInst $name]]} {
    incr fill_added
  } else {
    lappend logic_added $name
  }
}
set logic_removed [lmap item $removed {lindex $item 0}]

set stream [open $build/reports/eco_changes.txt w]
puts $stream "Functional ECO on the released partition"
puts $stream ""
puts $stream [format "%-28s %8d" "logic cells added" [llength $logic_added]]
puts $stream [format "%-28s %8d" "logic cells removed" [llength $logic_removed]]
puts $stream [format "%-28s %8d" "cells resized" [llength $cells_resized]]
puts $stream [format "%-28s %8d" "cells moved" [llength $cells_moved]]
puts $stream [format "%-28s %8d" "fill cells removed" [expr {[llength $cells_removed] - [llength $logic_removed]}]]
puts $stream [format "%-28s %8d" "fill cells added" $fill_added]
puts $stream [format "%-28s %8d" "fill cells replaced" $fill_changed]
puts $stream [format "%-28s %8d" "nets routed again" $rerouted]
puts $stream [format "%-28s %8d" "router violations" $violations]
puts $stream ""
foreach name $logic_added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $stream [format "added    %-32s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach item $removed {
  lassign $item name location
  puts $stream [format "removed  %-32s %8.3f %8.3f" $name \
                  [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
foreach item $inserted {
  lassign $item name chain a b clock_net
  puts $stream [format "scan     %-32s chain %s after %s, clock net %s" $name $chain $a [$clock_net getName]]
}
foreach name [concat $cells_resized $cells_moved] {
  puts $stream "changed  $name"
}
foreach name [lsort $cleared] {
  puts $stream "cleared  $name"
}
close $stream

# Boxes of the new cells and of the register whose scan input changed, for
# the picture
set stream [open $build/reports/eco_cells.txt w]
foreach name [concat $logic_added [lmap item $inserted {lindex $item 3}]] {
  set box [[$block findInst $name] getBBox]
  puts $stream [format "%s %.3f %.3f %.3f %.3f" [string map {" " "_"} $name] \
                  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $stream

# ----------------------------------------------------------------------------
# Layout files and reports
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

read_extraction $build/final.spef

# Paths through the new cells and into the registers whose pins changed
set through {}
foreach name [concat $logic_added [lmap item $inserted {lindex $item 3}]] {
  lappend through {*}[get_pins -of_objects [get_cells $name]]
}
foreach side {max min} {
  report_checks -path_delay $side -through $through -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $build/reports/eco_paths.rpt
}
lassign [note_hold_buffers $release/final_hold.txt $build/final_hold.txt {}] hold_count hold_area
stage_report $build/reports/eco_timing.rpt \
  "Partition after the ECO, slow and fast corners, extracted parasitics" \
  [concat [hold_figures $hold_count $hold_area] \
          [list router_violations $violations cells_added [llength $logic_added] \
                cells_removed [llength $logic_removed] nets_rerouted $rerouted]]

write_merged_gds $build/final.def $build/final.gds $design

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/eco/picture.py --gds $build/final.gds --layers $platform_dir/KLayout/asap7.lyp \
  --marks $build/reports/eco_cells.txt --out $build/final.png --detail $build/final_eco_cells.png \
  > $build/final_picture.log 2>@1
