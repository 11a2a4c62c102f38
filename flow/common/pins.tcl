# ============================================================================
# pins.tcl  Port queries and pin rows along die edges
# ============================================================================

# Bits of the ports whose names match a pattern, lowest bit first
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_bits $pattern]
  }
  return $names
}

# Pins in a row along one edge, from a start coordinate, one step apart
proc place_pin_row {names layer edge start step} {
  lassign [ord::get_die_area] x0 y0 x1 y1
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $y1] }
      south { set location [list $position $y0] }
      east  { set location [list $x1 $position] }
      west  { set location [list $x0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

# Track centre nearest to a coordinate on a layer of the given pitch and offset
proc on_track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
