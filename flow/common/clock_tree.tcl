# ============================================================================
# clock_tree.tcl  Clock tree built in levels from its pin
# ============================================================================

# Clock wires run on M4 and M5, whose platform values average 0.18 fF/um. The
# wire of a group grows with its box and with the root of pins times area.
set tree_wire_cap    0.18
set tree_wire_spread 0.7
set tree_cells       0

# ----------------------------------------------------------------------------
# Loads and groups
# ----------------------------------------------------------------------------

proc cell_pin_capacitance {cell pin} {
  return [get_property [lindex [get_lib_pins */$cell/$pin] 0] capacitance]
}

proc pin_capacitance {iterm} {
  return [cell_pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A load is {iterm x y capacitance}, with an empty iterm while planning
proc pin_load {iterm} {
  lassign [inst_centre [$iterm getInst]] x y
  return [list $iterm $x $y [pin_capacitance $iterm]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [pin_load $iterm]
    }
  }
  return $loads
}

proc group_box {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc group_centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Pin capacitance and estimated wire of a group (fF)
proc group_load {loads} {
  set pins 0.0
  foreach load $loads {
    set pins [expr {$pins + [lindex $load 3]}]
  }
  lassign [group_box $loads] x0 y0 x1 y1
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set wire   [expr {$width + $height + $::tree_wire_spread * sqrt([llength $loads] * $width * $height)}]
  return [expr {$pins + $::tree_wire_cap * $wire}]
}

# Halves across the longer side of the box, cut in proportion to the groups
# that each half will hold, until every group fits the load
proc split_loads {loads limit} {
  set total [group_load $loads]
  if {[llength $loads] <= 1 || $total <= $limit} {
    return [list $loads]
  }
  lassign [group_box $loads] x0 y0 x1 y1
  set axis   [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set groups [expr {max(2, int(ceil($total / $limit)))}]
  set cut    [expr {int(round([llength $sorted] * double($groups / 2) / $groups))}]
  set cut    [expr {max(1, min($cut, [llength $sorted] - 1))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_loads [lrange $sorted $cut end] $limit]]
}

# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------

proc cell_drive {cell pin} {
  return [get_property [lindex [get_lib_pins */$cell/$pin] 0] drive_resistance]
}

# Cells of the given patterns, smallest area first and the stronger first
# among equal areas
proc cells_by_size {patterns pin} {
  set names {}
  foreach pattern $patterns {
    foreach cell [get_lib_cells */$pattern] {
      lappend names [get_name $cell]
    }
  }
  set rows {}
  foreach name [lsort -unique $names] {
    lappend rows [list $name [get_property [lindex [get_lib_cells */$name] 0] area] \
                    [cell_drive $name $pin]]
  }
  set rows [lsort -real -index 1 [lsort -real -index 2 $rows]]
  return [lmap row $rows {lindex $row 0}]
}

# The first cell whose drive resistance times the load keeps within the slew
# budget (ps), or none
proc sized_cell {cells pin load budget} {
  foreach cell $cells {
    if {[cell_drive $cell $pin] * $load <= $budget} {
      return $cell
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc place_centred {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Buffer at x y that takes over the given loads. Returns the load of its
# input, which the level above connects. The buffer's name differs from its
# net's, because a SPEF reader takes the net's inner nodes for pins of an
# instance of the same name.
proc add_driver {name cell x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  place_centred $inst $x $y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  set input [$inst findITerm A]
  return [list $input $x $y [pin_capacitance $input]]
}

# One leaf for each group of flop pins that fits the leaf load, each the
# smallest leaf cell that drives its group within the leaf slew
proc add_leaves {prefix flops settings} {
  set cells [cells_by_size [dict get $settings leaves] Y]
  set inputs {}
  foreach group [split_loads $flops [dict get $settings leaf_load]] {
    set cell [sized_cell $cells Y [group_load $group] [dict get $settings leaf_slew]]
    if {$cell eq ""} {
      set cell [lindex $cells end]
    }
    lassign [group_centre $group] x y
    lappend inputs [add_driver ${prefix}_leaf_[incr ::tree_cells] $cell $x $y $group]
  }
  return $inputs
}

# Buffers of a clock's network, through its gates, for taking a tree out
proc clock_buffers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend found [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Copy of a clock gate on the same clock, enable and test enable, with an
# output net of its own
proc copy_gate {gate index} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$gate getName]_copy${index}_gclk"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Each entry is {load stages}, the stages being the cells from that load down
# to the flops. A load sits at level depth - stages, so every flop is the same
# number of cells from the root.
proc levels_at_depth {entries depth} {
  set levels [dict create]
  foreach entry $entries {
    lassign $entry load stages
    dict lappend levels [expr {$depth - $stages}] $load
  }
  return $levels
}

# Load on the root at a given depth, grouped as the build would group it
proc root_load {entries depth settings} {
  set levels [levels_at_depth $entries $depth]
  if {[tcl::mathfunc::min {*}[dict keys $levels]] < 1} {
    return Inf
  }
  set input [cell_pin_capacitance [dict get $settings branch] A]
  for {set level [tcl::mathfunc::max {*}[dict keys $levels]]} {$level >= 2} {incr level -1} {
    if {[dict exists $levels $level]} {
      foreach group [split_loads [dict get $levels $level] [dict get $settings branch_load]] {
        lassign [group_centre $group] x y
        dict lappend levels [expr {$level - 1}] [list {} $x $y $input]
      }
    }
  }
  return [group_load [dict get $levels 1]]
}

# ----------------------------------------------------------------------------
# Gated tree
# ----------------------------------------------------------------------------

# Each gate of the port's net is sized to drive its flops, or a leaf for each
# group of them, directly. Only a gate that no size lets drive its loads
# keeps a buffer beside it. A gate far from its loads is moved to their
# centre. The depth is the least at which the roots, at the pin, can drive
# its first level.
proc build_gated_tree {port settings} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]

  set gates {}
  set flops {}
  foreach load [input_loads $net] {
    set master [[[lindex $load 0] getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates [lindex $load 0]
    } else {
      lappend flops $load
    }
  }

  # Gates. A gate whose leaves outgrow the gate load gets a copy for each
  # group of them, driven by the gate's own clock, enable and test enable.
  set gate_cells [cells_by_size [dict get $settings gates] GCLK]
  set gate_slew  [dict get $settings gate_slew]
  set entries {}
  set moved 0
  set buffered 0
  set copies 0
  foreach clock_pin $gates {
    set original [$clock_pin getInst]
    set sinks [input_loads [[$original findITerm GCLK] getNet]]
    if {[sized_cell $gate_cells GCLK [group_load $sinks] $gate_slew] ne ""} {
      set parts [list $sinks]
      set stages 0
    } else {
      set parts [split_loads [add_leaves $port $sinks $settings] [dict get $settings gate_load]]
      set stages 1
    }

    set part_count 0
    foreach loads $parts {
      if {[incr part_count] == 1} {
        set gate $original
      } else {
        set gate [copy_gate $original $part_count]
        incr copies
      }
      set gate_net [[$gate findITerm GCLK] getNet]
      foreach load $loads {
        [lindex $load 0] connect $gate_net
      }

      lassign [group_centre $loads] x y
      lassign [inst_centre $gate] gate_x gate_y
      if {$gate ne $original || abs($x - $gate_x) + abs($y - $gate_y) > [dict get $settings gate_reach]} {
        set gate_x $x
        set gate_y $y
        incr moved
      }

      set load [group_load [concat $loads [list [list {} $gate_x $gate_y 0.0]]]]
      set cell [sized_cell $gate_cells GCLK $load $gate_slew]
      set gate_stages $stages
      if {$cell eq ""} {
        set buffer [add_driver ${port}_gate_[incr ::tree_cells] [dict get $settings gate] \
                      [expr {$gate_x + 1.2}] $gate_y $loads]
        [lindex $buffer 0] connect $gate_net
        set cell [sized_cell $gate_cells GCLK [lindex $buffer 3] $gate_slew]
        incr gate_stages
        incr buffered
      }
      $gate swapMaster [[ord::get_db] findMaster $cell]
      place_centred $gate $gate_x $gate_y
      puts [format "Gate %s: %s, %d loads of %.1f fF" [$gate getName] $cell [llength $loads] $load]
      lappend entries [list [pin_load [$gate findITerm CLK]] [expr {$gate_stages + 1}]]
    }
  }

  # Flops without a gate
  foreach input [add_leaves $port $flops $settings] {
    lappend entries [list $input 1]
  }

  # Depth
  set depth [expr {[tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]] + 1}]
  set roots [dict get $settings roots]
  while {[root_load $entries $depth $settings] > $roots * [dict get $settings root_load]} {
    incr depth
  }

  # Branches, deepest level first
  set levels [levels_at_depth $entries $depth]
  for {set level [expr {$depth - 1}]} {$level >= 2} {incr level -1} {
    if {![dict exists $levels $level]} {
      continue
    }
    foreach group [split_loads [dict get $levels $level] [dict get $settings branch_load]] {
      lassign [group_centre $group] x y
      dict lappend levels [expr {$level - 1}] \
        [add_driver ${port}_branch_[incr ::tree_cells] [dict get $settings branch] $x $y $group]
    }
  }

  # Roots at the pin, one for each group of the first level that fits the
  # root load. Side by side they share out the long wires to the first level,
  # and the pin sees one more buffer input for each.
  set core [$block getCoreArea]
  set box  [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set x [expr {max([$core xMin] / double($dbu) + 1.0, min($x, [$core xMax] / double($dbu) - 1.0))}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set groups [split_loads [dict get $levels 1] [dict get $settings root_load]]
  foreach group $groups {
    set root [add_driver ${port}_root_[incr ::tree_cells] [dict get $settings root] $x $y $group]
    [lindex $root 0] connect $net
  }

  puts "Clock tree $port: [llength $groups] roots, [llength $gates] gates and $copies copies\
        ($moved placed at their loads, $buffered buffered), [llength $flops] flops without a\
        gate, $depth cells from pin to flop"
}

# ----------------------------------------------------------------------------
# Level report
# ----------------------------------------------------------------------------

proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {[regexp {\(\S+ \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# Cells of each clock by their count from the pin, with their masters,
# fanout and the late arrival at their clock input in one scene
proc report_clock_levels {file scene} {
  set stream [open $file w]
  puts $stream [format "%-10s %5s %-7s %6s %10s %18s  %s" clock level kind cells fanout \
                  "arrival (ps)" masters]
  foreach port [lsort [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]] {
    set rows [dict create]
    set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 1]]
    while {$nets ne {}} {
      set nets [lassign $nets item]
      lassign $item net level
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set kind buffer
          set output [$inst findITerm Y]
        } elseif {[string match ICG* $master]} {
          set kind gate
          set output [$inst findITerm GCLK]
        } else {
          dict incr rows [list $level sinks]
          continue
        }
        set fanout [llength [input_loads [$output getNet]]]
        set arrival [late_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $scene]
        dict lappend rows [list $level $kind] [list $master $fanout $arrival]
        lappend nets [list [$output getNet] [expr {$level + 1}]]
      }
    }
    foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $rows]]] {
      lassign $key level kind
      if {$kind eq "sinks"} {
        puts $stream [format "%-10s %5d %-7s %6d" $port $level flops [dict get $rows $key]]
        continue
      }
      set cells [dict get $rows $key]
      set fanouts  [lmap cell $cells {lindex $cell 1}]
      set arrivals [lmap cell $cells {lindex $cell 2}]
      set masters [dict create]
      foreach cell $cells {
        dict incr masters [regsub {_ASAP7_75t_} [lindex $cell 0] .]
      }
      puts $stream [format "%-10s %5d %-7s %6d %4d..%-5d %8.1f..%-8.1f  %s" $port $level \
                      $kind [llength $cells] \
                      [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
                      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                      [join [lmap {name count} $masters {set name "$name $count"}] ", "]]
    }
  }
  close $stream
}
