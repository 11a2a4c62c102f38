# ============================================================================
# cts.tcl  Corner libraries, clock figures and hold buffers
# ============================================================================

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

# The fast corner has two SIMPLE_RVT releases, so each file is named by its
# release date rather than found by a pattern
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc corner_libraries {corner} {
  global lib_dir vt_tags lib_dates sram_master blocks
  set files {}
  foreach vt $vt_tags {
    dict for {group date} $lib_dates {
      set file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
      if {![file exists $file]} {
        set file $file.gz
      }
      lappend files $file
    }
  }

  # The SRAM has one view, which serves every corner
  lappend files $lib_dir/$sram_master.lib
  foreach block $blocks {
    lappend files [block_view $block _$corner.lib]
  }
  return $files
}

# Corners as {name SS|TT|FF}. With one corner the session keeps its default
# scene, as the single-corner views need.
proc read_corner_libraries {corners} {
  if {[dict size $corners] > 1} {
    define_corners {*}[dict keys $corners]
    dict for {name corner} $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $name $file
      }
    }
  } else {
    foreach file [corner_libraries [lindex $corners 1]] {
      read_liberty $file
    }
  }
}

set timing_corners {ss SS ff FF}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every input but the clocks gets a buffer of its own where it still meets
# logic, so the top sees one pin load whatever the repair put behind the port.
# Ports that are already buffered are left alone.
proc buffer_bare_inputs {cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name input_buffer
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

# Worst and total negative slack of one side at one scene, and the count of
# failing ends
proc scene_slack {scene side} {
  set ends [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 \
              -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  set worst ""
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  return [list $worst $total [llength $ends]]
}

proc corner_slack_table {stream} {
  puts $stream [format "%-6s %-6s %10s %12s %8s" corner check "WNS (ps)" "TNS (ps)" failing]
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      lassign [scene_slack [$scene name] $side] worst total count
      puts $stream [format "%-6s %-6s %10s %12.1f %8d" [$scene name] $check $worst $total $count]
    }
  }
}

# Mean latency of the register clock pins of each clock at each corner
proc clock_latency_table {stream} {
  puts $stream [format "%-10s %-6s %16s" clock corner "mean (ps)"]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach scene [sta::scenes] {
      puts $stream [format "%-10s %-6s %16.1f" $clock [$scene name] \
                      [mean_clock_arrival $clock [$scene name]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

proc instance_names {} {
  return [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
}

# Names of the instances that are not in the given name list
proc added_instances {before} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set added {}
  foreach name [instance_names] {
    if {![dict exists $known $name]} {
      lappend added $name
    }
  }
  return $added
}

# Each stage writes the names of the hold buffers so far to a list of its
# own, one name a line, from the list of the stage before (empty for none).
# Returns the count and area (um2) of those still placed.
proc note_hold_buffers {previous file added} {
  set names {}
  if {$previous ne ""} {
    set stream [open $previous r]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
  }
  lappend names {*}$added
  set stream [open $file w]
  puts $stream [join $names "\n"]
  close $stream

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
  }
  return [list $count $area]
}

# Hold figures for a stage report
proc hold_figures {count area} {
  lassign [cell_areas] cells
  return [list hold_buffers $count \
               hold_buffer_area_um2 [format %.1f $area] \
               hold_buffer_area_pct [format %.2f [expr {100.0 * $area / $cells}]]]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Cell area, the given figures as {label value ...}, latency and slack at
# each corner, skew, the worst paths and the limit violators
proc stage_report {file title figures} {
  lassign [cell_areas] cells macros count
  set stream [open $file w]
  puts $stream $title
  puts $stream ""
  puts $stream [format "%-28s %12d" "standard cells" $count]
  puts $stream [format "%-28s %12.1f" "cell_area_um2" $cells]
  foreach {label value} $figures {
    puts $stream [format "%-28s %12s" $label $value]
  }
  puts $stream ""
  clock_latency_table $stream
  puts $stream ""
  corner_slack_table $stream
  close $stream

  report_clock_skew >> $file
  report_clock_skew -hold >> $file
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
