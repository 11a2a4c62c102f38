# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

set scan_latch_master DLLx1_ASAP7_75t_R

# First stages of rdc_sync and rdc_reset_sync, as synthesis names them. The
# database keeps the netlist's escapes, which are dropped before matching.
set scan_first_stage_patterns [list {*.stage_q\[0\]*} {*.stages_q\[0\]*}]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc scan_block {} {
  return [ord::get_db_block]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Cells that pass a clock or a synchronizer bit unchanged, with their input pin
proc pass_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return A
  }
  if {[regexp {^ICG} $master]} {
    return CLK
  }
  return ""
}

# Driver of a net as {port bterm}, {pin iterm} or {}
proc net_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Source of a pin's signal behind buffers, inverters and clock gates
proc signal_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return [list none ""]
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list port [$object getName]]
    }
    set inst [$object getInst]
    set input [pass_input $inst]
    if {$input eq ""} {
      return [list inst [$inst getName]]
    }
    set net [[$inst findITerm $input] getNet]
  }
}

proc clock_root {inst} {
  return [lindex [signal_source [$inst findITerm CLK]] 1]
}

# ----------------------------------------------------------------------------
# Swap to scan flops
# ----------------------------------------------------------------------------

# Every plain flop is rebuilt as its scan twin under the same name, with SE
# on the enable port. The database swaps masters only between cells with the
# same pins, so the flop is recreated. ASAP7 has scan flops only with QN, and a
# flop with a Q output has no twin.
proc scan_swap_flops {enable_port} {
  set block [scan_block]
  set db [ord::get_db]

  set enable [$block findBTerm $enable_port]
  if {$enable eq "NULL"} {
    error "scan enable port $enable_port not found"
  }
  set enable_net [$enable getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable connect $enable_net
  }

  set plain {}
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_\w+$} $master]} {
      lappend plain $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend refused "[$inst getName] ($master)"
    }
  }
  if {$refused ne {}} {
    puts "Flops without a scan twin:"
    foreach name [lrange $refused 0 19] {
      puts "  $name"
    }
    error "[llength $refused] flops or latches cannot join a scan chain"
  }

  foreach inst $plain {
    regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive flavour
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
      error "scan twin SDF${edge}x${drive}_$flavour not found"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$placed} {
      $scan setLocation $x $y
      $scan setPlacementStatus PLACED
    }
  }
  puts [format "Scan swap: %d flops, SE on %s" [llength $plain] $enable_port]
  return [llength $plain]
}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

# A first stage is named so in the synchronizer modules, or takes its D from a
# port or from a flop of another clock tree behind buffers and inverters only.
# Ports that are plain data are caught too, which only keeps those flops away
# from a chain's end.
proc is_first_stage {inst root} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::scan_first_stage_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  lassign [signal_source [$inst findITerm D]] kind name
  if {$kind eq "port"} {
    return 1
  }
  if {$kind eq "inst"} {
    set source [[scan_block] findInst $name]
    if {[is_scan_flop $source] && [clock_root $source] ne $root} {
      return 1
    }
  }
  return 0
}

# Register name without escapes and without the suffix that synthesis adds
proc register_name {inst} {
  return [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
}

# The flop that a first stage feeds: the next stage by name in the synchronizer
# modules, else the single flop behind buffers and inverters
proc second_stage {inst registers} {
  set name [register_name $inst]
  foreach {first second} {.stage_q[0] .stage_q[1] .stages_q[0] .stages_q[1]} {
    set at [string first $first $name]
    if {$at >= 0} {
      set next [string replace $name $at [expr {$at + [string length $first] - 1}] $second]
      if {[dict exists $registers $next]} {
        return [dict get $registers $next]
      }
    }
  }
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [$net getBTerms] ne {}} {
      return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[is_scan_flop $next] && [[$load getMTerm] getName] eq "D"} {
      return $next
    }
    if {[pass_input $next] ne "A"} {
      return ""
    }
    set net [[$next findITerm Y] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Serpentine over vertical stripes, with the stripe width that makes hops short
proc serpentine {units flip_x flip_y} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ($x1 - $x0 + 1.0) * ($y1 - $y0 + 1.0))}]
  set stripe [expr {sqrt(3.0 * $area / [llength $units])}]
  set last_column [expr {int(($x1 - $x0) / $stripe)}]

  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {int(($x - $x0) / $stripe)}]
    if {$flip_x} {
      set column [expr {$last_column - $column}]
    }
    set along [expr {($column + $flip_y) % 2 ? -$y : $y}]
    lappend keyed [list $column $along $unit]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre of a placed port, or empty
proc port_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return ""
}

proc centroid {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 0]}]
    set y [expr {$y + [lindex $unit 1]}]
  }
  return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

# Flops of ordered units as {tree inst} pairs
proc flatten_order {units} {
  set flops {}
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      lappend flops [list [lindex $unit 3] $inst]
    }
  }
  return $flops
}

# The serpentine of four whose end lies nearest a point, or whose start lies
# nearest one point and end nearest another
proc best_serpentine {units start end} {
  set best ""
  foreach variant {{0 0} {0 1} {1 0} {1 1}} {
    set candidate [serpentine $units {*}$variant]
    set cost 0.0
    if {$start ne ""} {
      set cost [expr {$cost + [distance $start [lindex $candidate 0]]}]
    }
    if {$end ne ""} {
      set cost [expr {$cost + [distance [lindex $candidate end] $end]}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc connect_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan port $port_name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# The output port leaves whatever tied it low, and a tie cell left driving
# nothing is removed with its net.
proc drive_output_port {block port_name net} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan port $port_name not found"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[$old getITerms] eq {}} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops of the block into the chains scan_in[k] to scan_out[k]
# for each k given. Flops are ordered by clock tree, then by location, and
# every chain ends with its share of the end tree, whose clock times the scan
# outputs. A chain changes tree only where a share ends, and a lockup latch on
# the earlier tree's clock holds the bit for half a cycle there.
proc scan_stitch {chains end_root report} {
  global scan_latch_master
  set block [scan_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Flops by clock tree
  set trees [dict create]
  set first_stages [dict create]
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    set root [clock_root $inst]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    dict lappend trees [list $root $edge] $inst
    if {[is_first_stage $inst $root]} {
      dict set first_stages [$inst getName] 1
    }
    dict set registers [register_name $inst] $inst
  }
  set flop_count 0
  dict for {tree flops} $trees {
    incr flop_count [llength $flops]
  }
  if {$flop_count == 0} {
    error "no scan flops to stitch"
  }

  # Largest tree first, falling-edge flops ahead of rising ones of one root,
  # and the end tree last
  set sorted [lsort -command {apply {{a b} {
    upvar 1 trees trees
    set size_a [llength [dict get $trees $a]]
    set size_b [llength [dict get $trees $b]]
    if {[lindex $a 0] eq [lindex $b 0]} {
      return [string compare [lindex $a 1] [lindex $b 1]]
    }
    return [expr {$size_b - $size_a}]
  }}} [dict keys $trees]]
  set tree_order {}
  set end_trees {}
  foreach tree $sorted {
    if {[lindex $tree 0] eq $end_root} {
      lappend end_trees $tree
    } else {
      lappend tree_order $tree
    }
  }
  if {$end_trees eq {}} {
    error "no scan flop is clocked by $end_root"
  }
  lappend tree_order {*}$end_trees

  # Keep each synchronizer's first stage just ahead of its second stage
  set tree_units {}
  foreach tree $tree_order {
    set followers [dict create]
    set leaders [dict create]
    foreach inst [dict get $trees $tree] {
      if {[dict exists $first_stages [$inst getName]]} {
        set next [second_stage $inst $registers]
        if {$next ne "" && [clock_root $next] eq [lindex $tree 0] \
              && ![dict exists $leaders [$next getName]]} {
          dict set followers [$inst getName] 1
          dict set leaders [$next getName] $inst
        }
      }
    }
    set units {}
    foreach inst [dict get $trees $tree] {
      set name [$inst getName]
      if {[dict exists $followers $name]} {
        continue
      }
      set members [list $inst]
      set lead $inst
      while {[dict exists $leaders [$lead getName]]} {
        set lead [dict get $leaders [$lead getName]]
        set members [linsert $members 0 $lead]
      }
      lassign [$inst getLocation] x y
      lappend units [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members $tree]
    }
    lappend tree_units $units
  }

  # The other trees follow one another, each serpentine starting near where
  # the previous one ended and ending near the next, so the wire through a
  # lockup latch stays short.
  set tree_count [expr {[llength $tree_order] - [llength $end_trees]}]
  set end_units {}
  foreach units [lrange $tree_units $tree_count end] {
    lappend end_units {*}$units
  }
  set other_order {}
  set previous_end ""
  foreach units [lrange $tree_units 0 [expr {$tree_count - 1}]] \
          next_units [lrange $tree_units 1 $tree_count] {
    set best [best_serpentine $units $previous_end [centroid $next_units]]
    set previous_end [lindex $best end]
    lappend other_order {*}[flatten_order $best]
  }

  # Shares of each chain. Remainders go to the first chains for the other
  # trees and to the last for the end tree, so lengths differ by one at most.
  set chain_count [llength $chains]
  set other_count [llength $other_order]
  set end_count 0
  foreach unit $end_units {
    incr end_count [llength [lindex $unit 2]]
  }
  set other_shares {}
  set end_shares [dict create]
  set index -1
  foreach chain $chains {
    incr index
    lappend other_shares [expr {$other_count / $chain_count + ($index < $other_count % $chain_count)}]
    set share [expr {$end_count / $chain_count + ($index >= $chain_count - $end_count % $chain_count)}]
    if {$share == 0} {
      error "scan chain $chain gets no flop of $end_root to end on"
    }
    dict set end_shares $chain $share
  }

  # The end tree is cut into bands by height, one for each chain in the order
  # of their scan outputs, and each band runs toward its output, whose path is
  # timed. A synchronizer pair that a cut divides is split.
  set ports [dict create]
  foreach chain $chains {
    dict set ports $chain [port_location $block "scan_out\[$chain\]"]
  }
  set by_output [lsort -command {apply {{a b} {
    upvar 1 ports ports
    set port_a [dict get $ports $a]
    set port_b [dict get $ports $b]
    if {$port_a eq "" || $port_b eq ""} {
      return 0
    }
    return [expr {[lindex $port_a 1] < [lindex $port_b 1] ? -1 : 1}]
  }}} $chains]
  set pieces {}
  foreach unit [lsort -real -index 1 $end_units] {
    foreach inst [lindex $unit 2] {
      lappend pieces [list [lindex $unit 0] [lindex $unit 1] [list $inst] [lindex $unit 3]]
    }
  }
  set tails [dict create]
  set start 0
  foreach chain $by_output {
    set share [dict get $end_shares $chain]
    set band {}
    foreach piece [lrange $pieces $start [expr {$start + $share - 1}]] {
      if {$band ne {} && [lrange [lindex $band end] 0 1] eq [lrange $piece 0 1]} {
        lset band end 2 [concat [lindex $band end 2] [lindex $piece 2]]
      } else {
        lappend band $piece
      }
    }
    incr start $share
    dict set tails $chain [flatten_order [best_serpentine $band "" [dict get $ports $chain]]]
  }

  set other_start 0
  set lines {}
  set detail {}
  set latch_total 0
  set index -1
  foreach chain $chains {
    incr index
    set other_share [lindex $other_shares $index]
    set tail [dict get $tails $chain]
    set members [concat [lrange $other_order $other_start [expr {$other_start + $other_share - 1}]] \
                        $tail]
    incr other_start $other_share

    # No chain ends on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    set position $last
    while {$position >= $other_share \
             && [dict exists $first_stages [[lindex $members $position 1] getName]]} {
      incr position -1
    }
    if {$position < $other_share} {
      error "scan chain $chain can end only on synchronizer first stages"
    }
    if {$position != $last} {
      set moved [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $moved
    }

    # Stitch
    set net [connect_port_net $block "scan_in\[$chain\]"]
    set previous ""
    set latches 0
    set trees_seen {}
    foreach member $members {
      lassign $member tree inst
      if {$previous ne "" && [lindex $previous 0 0] ne [lindex $tree 0]} {
        set source [lindex $previous 1]
        set latch [odb::dbInst_create $block [$db findMaster $scan_latch_master] \
                     "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $net
        lassign [$source getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr latches
      }
      if {[lindex $trees_seen end] ne [lindex $tree 0]} {
        lappend trees_seen [lindex $tree 0]
      }
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
      set previous $member
      lappend detail [format "%-4d %s" $chain [$inst getName]]
    }
    drive_output_port $block "scan_out\[$chain\]" $net
    incr latch_total $latches

    set flops [llength $members]
    lappend lines [format "%-6s %-12s %-13s %7d %8d %-9s %s" $chain "scan_in\[$chain\]" \
                     "scan_out\[$chain\]" $flops $latches [expr {$flops % 2 ? "yes" : "no"}] \
                     [join $trees_seen " "]]
  }

  set stream [open $report w]
  puts $stream "Scan chains, stitched by location after the first global placement"
  puts $stream ""
  puts $stream [format "%-6s %-12s %-13s %7s %8s %-9s %s" chain input output flops lockups inverted "clock trees"]
  foreach line $lines {
    puts $stream $line
  }
  puts $stream ""
  puts $stream [format "Flops %d, lockup latches %d, synchronizer first stages %d" \
                  $flop_count $latch_total [dict size $first_stages]]
  close $stream

  set stream [open [file rootname $report].order w]
  puts $stream [join $detail "\n"]
  close $stream

  puts [format "Scan stitch: %d flops in %d chains, %d lockup latches" \
          $flop_count $chain_count $latch_total]
  return $latch_total
}
