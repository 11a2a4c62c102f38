# ============================================================================
# load_level.tcl  Routed level with parasitics and constraints
# ============================================================================

# Blocks named in BLOCK_VIEWS are timed by their Liberty view. A block given
# as a netlist instead gets its own SPEF under its instance path.
set blocks [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}]
source flow/common/tech.tcl
source flow/common/cts.tcl

# The flow finds views beside its own build folder, which BUILD is not here
proc block_view {block suffix} {
  return build/$block/views/${block}$suffix
}

foreach file [corner_libraries $::env(CORNER)] {
  read_liberty $file
}

# DB reads one routed database, else NETLISTS are linked under TOP
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  foreach file $::env(NETLISTS) {
    read_verilog $file
  }
  link_design $::env(TOP)
}

# Each item of SPEFS is FILE for the top or INSTANCE=FILE for a block
proc read_parasitics {} {
  foreach item $::env(SPEFS) {
    if {[regexp {^([^=]+)=(.+)$} $item -> instance file]} {
      read_spef -path $instance $file
    } else {
      read_spef $item
    }
  }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Loads set by the constraints are timed only once the parasitics are read again
read_parasitics
