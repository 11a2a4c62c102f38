# ============================================================================
# report.tcl  Placement figures, slack by clock and pictures
# ============================================================================

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Standard-cell area with taps, without fill and decap, and macro area (um2)
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![is_filler $master]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [list $cells $macros $count]
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Worst slack and total negative slack of the setup paths that each clock captures
proc clock_slack_table {stream} {
  puts $stream [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set ends [find_timing_paths -path_delay max -path_group $clock \
                -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [expr {[sta::time_sta_ui [$end slack]]}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts $stream [format "%-12s %10s %12s %10s" $clock - - -]
    } else {
      puts $stream [format "%-12s %10.1f %12.1f %10d" $clock $worst $total $failing]
    }
  }
}

# Cell area that a placed level reported
proc placed_cell_area {report} {
  set stream [open $report r]
  set text [read $stream]
  close $stream
  if {![regexp -line {^cell_area_um2\s+([0-9.]+)} $text -> area]} {
    error "no cell area in $report"
  }
  return $area
}

# Utilization is standard cells over the core. With the cell areas of the
# blocks given, the flat figure counts their cells and the SRAMs in place of
# the blocks' outlines.
proc report_placement {file {block_cells {}}} {
  lassign [cell_areas] cells macros count
  set core [core_area]
  set stream [open $file w]

  puts $stream "Placement at the slow corner, estimated wires, ideal clocks"
  puts $stream ""
  puts $stream [format "%-28s %12d" "standard cells" $count]
  puts $stream [format "%-28s %12.1f" "cell_area_um2" $cells]
  puts $stream [format "%-28s %12.1f" "macro_area_um2" $macros]
  puts $stream [format "%-28s %12.1f" "core_area_um2" $core]
  puts $stream [format "%-28s %12.1f" "cell_utilization_pct" [expr {100.0 * $cells / $core}]]
  if {$block_cells ne {}} {
    set inner 0.0
    set outlines 0.0
    foreach {master area} $block_cells {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
          set box [$inst getBBox]
          set dbu [[ord::get_db_block] getDbUnitsPerMicron]
          set inner [expr {$inner + $area}]
          set outlines [expr {$outlines + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        }
      }
    }
    set flat [expr {$cells + $inner + $macros - $outlines}]
    puts $stream [format "%-28s %12.1f" "block_cell_area_um2" $inner]
    puts $stream [format "%-28s %12.1f" "flat_utilization_pct" [expr {100.0 * $flat / $core}]]
  }
  puts $stream ""
  clock_slack_table $stream
  close $stream

  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    report_checks -path_delay max -path_group $clock -group_path_count 3 \
      -fields {fanout cap slew input_pins} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops >> $file
}

# Every cell and block must have its supply pins on VDD and VSS
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    puts "Unconnected supply pins: [lrange $open 0 9]"
    error "[llength $open] supply pins are not connected"
  }
}

# Picture of a DEF, drawn by the open tool in a session of its own
proc write_picture {def png lefs} {
  set ::env(PICTURE_DEF)  $def
  set ::env(PICTURE_PNG)  $png
  set ::env(PICTURE_LEFS) [join $lefs " "]
  set ::env(QT_QPA_PLATFORM) offscreen
  if {[catch {exec openroad -exit -no_splash -no_init flow/common/picture.tcl \
                > [file rootname $png]_picture.log 2>@1} message]} {
    puts "Picture failed: $message"
  }
  array unset ::env PICTURE_*
}
