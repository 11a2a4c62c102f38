# ============================================================================
# rdc_ingest_patch.tcl  Gate-level patch between two partition netlists
# ============================================================================

# The released and the patched RTL are synthesized alike, so the released
# netlist taken to the new one's function gives the patch in the released
# netlist's names, which the routed database still carries.
set design rdc_ingest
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
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    lappend added [list add $name {*}$cell]
  } elseif {[dict get $before $name] ne $cell} {
    lappend rewired [list rewire $name {*}$cell]
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend removed [list remove $name {*}$cell]
  }
}

set stream [open $::env(PATCH) w]
foreach line [concat $removed $added $rewired] {
  puts $stream $line
}
close $stream
puts [format "Patch: %d cells added, %d removed, %d rewired, %d nets with other pins" \
        [llength $added] [llength $removed] [llength $rewired] $changed_nets]
