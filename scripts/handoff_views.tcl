# ============================================================================
# handoff_views.tcl  Timing model, abstract, netlist and pin order
# ============================================================================

set design $::env(LEVEL)
set blocks [expr {$design eq "njombe_rdc" ? {rdc_ingest} : {}}]
source flow/common/tech.tcl
source flow/common/cts.tcl

# The top is modelled on the partition's hand-off views
proc block_view {block suffix} {
  return $::env(BLOCK_VIEW_ROOT)/$block/${block}$suffix
}

set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir $out

read_corner_libraries [list [string tolower $corner] $corner]
read_db $::env(DB)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# A driving cell on the clock ports would be counted into every arc of the
# model, so the model is written from a copy of the constraints without them
set source [open $::env(SDC) r]
set copy [open $out/model_constraints_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $out/model_constraints_$corner.sdc
set_propagated_clock [all_clocks]

# Loads set after the parasitics are timed only once these are read again
read_spef $::env(SPEF)

# The partition's raw resets are cut from its model, as in the top's own views
# of it. Each level bounds its own part of their budget (specification,
# section 6.1), and the model would check them against the clock pin, net of
# the partition's tree.
if {$design eq "rdc_ingest"} {
  set_false_path -from [get_ports {rst_ing_n rst_core_n}]
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# The partition's mean insertion delays, which the top's constraints add to
# the arrival at its clock pins, as in the flow's views
if {$design eq "rdc_ingest"} {
  set insertion [open $out/${design}_${corner}_clock.tcl w]
  puts $insertion "# Written by scripts/handoff_views.tcl from [file tail $::env(DB)], corner $corner"
  foreach clock {clk_ing clk_core} {
    puts $insertion [format "set partition_insertion(%s) %.3f" $clock [mean_clock_arrival $clock]]
  }
  close $insertion
}

# ----------------------------------------------------------------------------
# Abstract, netlist and pins, once
# ----------------------------------------------------------------------------

if {$corner ne "SS"} {
  exit
}

write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$design.v

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Edge of a pin box, empty for a box that meets no die edge
proc pin_edge {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  return ""
}

# Signal pins by edge, each as {position name layer x y direction}, where the
# position runs clockwise along the edge
set edges {north {} east {} south {} west {}}
set supplies {}
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set row [list [$bterm getName] [[$box getTechLayer] getName] [microns $x] [microns $y] $direction]
      if {[$bterm getSigType] in {POWER GROUND}} {
        # Straps run from edge to edge, so only the box over the whole die is listed
        if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
          lappend supplies $row
        }
        continue
      }
      set edge [pin_edge $box]
      if {$edge eq ""} {
        error "pin [$bterm getName] does not meet the die edge"
      }
      switch $edge {
        north { set position $x }
        east  { set position [expr {-$y}] }
        south { set position [expr {-$x}] }
        west  { set position $y }
      }
      dict lappend edges $edge [list $position {*}$row]
    }
  }
}

set stream [open $out/$design.pins w]
puts $stream "# Pin order of $design, clockwise from the north-west corner: north edge"
puts $stream "# west to east, east edge north to south, south edge east to west, west"
puts $stream "# edge south to north. Positions are pin centres in um from the die origin."
puts $stream [format "outline %s %s" [microns [$die dx]] [microns [$die dy]]]
puts $stream [format "# %-5s %-24s %-6s %-6s %10s %10s  %s" order pin edge layer x y direction]
set order 0
dict for {edge pins} $edges {
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin position name layer x y direction
    puts $stream [format "%-7d %-24s %-6s %-6s %10s %10s  %s" [incr order] $name $edge $layer $x $y $direction]
  }
}
if {$supplies ne {}} {
  puts $stream "# Supply straps across the die, west to east"
  foreach pin [lsort -real -index 2 $supplies] {
    lassign $pin name layer x y direction
    puts $stream [format "%-7s %-24s %-6s %-6s %10s %10s  %s" - $name strap $layer $x $y $direction]
  }
}
close $stream
