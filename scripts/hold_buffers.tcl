# ============================================================================
# hold_buffers.tcl  Hold buffers of a routed level and their paths
# ============================================================================

source scripts/load_level.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_hold_buffer {inst} {
  return [regexp $::env(HOLD_PATTERN) [$inst getName]]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# Loads past a chain of hold buffers, as instance/pin or port names
proc chain_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_hold_buffer $next]} {
          lappend loads {*}[chain_loads $next]
        } else {
          lappend loads $load
        }
      }
      foreach port [$net getBTerms] {
        lappend loads $port
      }
    }
  }
  return $loads
}

# Driver ahead of a chain of hold buffers
proc chain_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set previous [$driver getInst]
        return [expr {[is_hold_buffer $previous] ? [chain_driver $previous] : $driver}]
      }
    }
    foreach port [$net getBTerms] {
      return $port
    }
  }
  return NULL
}

proc term_name {term} {
  if {[string match "*dbBTerm*" $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# scan for a chain into a scan input, a lockup latch or a scan port, macro
# for one that starts or ends on a macro pin
proc chain_kind {inst} {
  set terms [list [chain_driver $inst] {*}[chain_loads $inst]]
  set kind -
  foreach term $terms {
    if {$term eq "NULL"} {
      continue
    }
    if {[string match "*dbBTerm*" $term]} {
      if {[regexp {^scan_(in|out)} [$term getName]]} {
        return scan
      }
      continue
    }
    set owner [$term getInst]
    if {[[$owner getMaster] isBlock]} {
      set kind macro
    } elseif {[[$term getMTerm] getName] eq "SI" || [string match "scan_lockup_*" [$owner getName]]} {
      return scan
    }
  }
  return $kind
}

# ----------------------------------------------------------------------------
# Pin kinds for the report
# ----------------------------------------------------------------------------

# scan for a scan port, a scan input or a lockup latch, sram or partition for
# a macro pin, port for another port and cell for any other pin
proc pin_kind {inst_name pin_name} {
  global block sram_master
  if {$inst_name eq ""} {
    return [expr {[regexp {^scan_(in|out)} $pin_name] ? "scan" : "port"}]
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the database"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq $sram_master ? "sram" : "partition"}]
  }
  if {$pin_name eq "SI" || [string match "scan_lockup_*" $inst_name]} {
    return scan
  }
  return cell
}

proc term_kind {term} {
  if {[string match "*dbBTerm*" $term]} {
    return [pin_kind "" [$term getName]]
  }
  return [pin_kind [[$term getInst] getName] [[$term getMTerm] getName]]
}

proc timing_pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [pin_kind "" [get_full_name $pin]]
  }
  return [pin_kind [get_full_name [$pin instance]] [$pin port_name]]
}

# Kinds met at the chain's driver and loads, other than plain cells
proc chain_end_kinds {inst} {
  set kinds {}
  foreach term [list [chain_driver $inst] {*}[chain_loads $inst]] {
    if {$term ne "NULL"} {
      lappend kinds [term_kind $term]
    }
  }
  set kinds [lsort -unique [lsearch -all -inline -not $kinds cell]]
  return [expr {$kinds eq {} ? "-" : [join $kinds ,]}]
}

# ----------------------------------------------------------------------------
# Buffers and their worst hold path
# ----------------------------------------------------------------------------

# PATHS, where given, gets the kinds of each buffer's chain ends and of its
# worst path's ends, and the path's slack, for the report
set cell_area 0.0
set stream [open $::env(OUT) w]
set paths_stream [expr {[info exists ::env(PATHS)] ? [open $::env(PATHS) w] : ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {![is_hold_buffer $inst]} {
    continue
  }
  set name [$inst getName]
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
  set path [lindex [find_timing_paths -path_delay min -through $input -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    set ends {- - - -}
  } else {
    set ends {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend ends [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    foreach property {startpoint endpoint} {
      lappend ends [get_full_name [get_property $path $property]]
    }
  }
  puts $stream [format "buffer %s %s %.4f %s %s" $name [$master getName] [master_area $master] [chain_kind $inst] [join $ends " "]]

  if {$paths_stream ne ""} {
    if {$path eq ""} {
      set path_ends {- - -}
    } else {
      set path_ends [list [timing_pin_kind [get_property $path startpoint]] \
                          [timing_pin_kind [get_property $path endpoint]] \
                          [format %.1f [get_property $path slack]]]
    }
    puts $paths_stream [format "path %s %s %s" $name [chain_end_kinds $inst] [join $path_ends " "]]
  }
}
puts $stream [format "cell_area %.4f" $cell_area]
close $stream
if {$paths_stream ne ""} {
  close $paths_stream
}
