# ============================================================================
# patch.tcl  Gate-level patch between two netlists of one level
# ============================================================================

# The released and the patched RTL are synthesized alike, so the released
# netlist taken to the new one's function gives the patch in the released
# netlist's names, which the routed database still carries.
set design $::env(DESIGN)
if {$design eq "njombe_rdc"} {
  set blocks {rdc_ingest}
}
source flow/common/tech.tcl
source flow/common/cts.tcl
source tools/eco.tcl

read_physical_views
read_corner_libraries $timing_corners
read_verilog $::env(RELEASE_NETLIST)
link_design $design

# ----------------------------------------------------------------------------
# Netlist snapshots
# ----------------------------------------------------------------------------

proc cell_pins {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $cells
}

set before [cell_pins]
set changed_nets [take_netlist_function $::env(PATCHED_NETLIST)]
set after [cell_pins]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set added {}
set removed {}
set rewired {}
# A kept cell lists only its pins that change net, each with the net before
# and after, since the routed database may carry a pin's net under another
# name (a buffer or a clock tree between). A name that comes back as another
# cell is a removal and an addition.
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    lappend added [list add $name {*}$cell]
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
    lappend added [list add $name {*}$cell]
    lappend removed [list remove $name {*}[dict get $before $name]]
  } elseif {[dict get $before $name] ne $cell} {
    lassign [dict get $before $name] master old_pins
    lassign $cell new_master new_pins
    set changes {}
    foreach {pin net} $new_pins {
      set old [dict get $old_pins $pin]
      if {$old ne $net} {
        lappend changes $pin $old $net
      }
    }
    lappend rewired [list rewire $name $master $changes]
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend removed [list remove $name {*}$cell]
  }
}

# ----------------------------------------------------------------------------
# Nets taken over
# ----------------------------------------------------------------------------

# A new cell that drives exactly the kept pins of a removed cell's net drives
# that net itself, so that its routing and the buffers on it in the routed
# database stay. The kept pins then need no rewiring.
proc net_pins {cells} {
  set pins [dict create]
  dict for {name cell} $cells {
    foreach {pin net} [lindex $cell 1] {
      if {$net ne ""} {
        dict lappend pins $net [list $name $pin]
      }
    }
  }
  return $pins
}

proc is_output {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  return [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
}

set before_pins [net_pins $before]
set after_pins  [net_pins $after]
set new_cells   [lmap line $added {lindex $line 1}]
set renamed     [dict create]
foreach line $added {
  lassign $line kind name master pins
  foreach {pin net} $pins {
    if {![is_output $master $pin] || [dict exists $before_pins $net]} {
      continue
    }
    set kept {}
    foreach load [dict get $after_pins $net] {
      if {[lindex $load 0] ni $new_cells} {
        lappend kept $load
      }
    }
    set old_nets [lsort -unique [lmap load $kept {
      dict get [lindex [dict get $before [lindex $load 0]] 1] [lindex $load 1]
    }]]
    if {$kept eq {} || [llength $old_nets] != 1} {
      continue
    }
    set old_net [lindex $old_nets 0]
    if {[dict exists $after_pins $old_net]} {
      continue
    }
    set old_kept {}
    foreach load [dict get $before_pins $old_net] {
      set cell [lindex $load 0]
      if {[dict exists $after $cell] && $cell ni $new_cells} {
        lappend old_kept $load
      }
    }
    if {[lsort $old_kept] ne [lsort $kept]} {
      continue
    }
    dict set renamed $net $old_net
  }
}

proc rename_nets {pins renamed} {
  set result {}
  foreach {pin net} $pins {
    lappend result $pin [expr {[dict exists $renamed $net] ? [dict get $renamed $net] : $net}]
  }
  return $result
}

set added [lmap line $added {
  lassign $line kind name master pins
  list $kind $name $master [rename_nets $pins $renamed]
}]
set kept_rewired {}
foreach line $rewired {
  lassign $line kind name master changes
  set left {}
  foreach {pin old new} $changes {
    if {[dict exists $renamed $new]} {
      set new [dict get $renamed $new]
    }
    if {$old ne $new} {
      lappend left $pin $old $new
    }
  }
  if {$left ne {}} {
    lappend kept_rewired [list $kind $name $master $left]
  }
}
set rewired $kept_rewired
puts [format "Patch: %d new nets are removed cells' nets taken over" [dict size $renamed]]

set stream [open $::env(PATCH) w]
foreach line [concat $removed $added $rewired] {
  puts $stream $line
}
close $stream
puts [format "Patch: %d cells added, %d removed, %d rewired, %d nets with other pins" \
        [llength $added] [llength $removed] [llength $rewired] $changed_nets]
