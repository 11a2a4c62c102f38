# ============================================================================
# load_level.tcl  Routed level with parasitics and constraints
# ============================================================================

# Blocks named in BLOCK_VIEWS are timed by their Liberty view. A block given
# as a netlist instead gets its own SPEF under its instance path.
set blocks [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}]
source flow/common/tech.tcl
source flow/common/cts.tcl

# The flow finds views beside its own build folder, which BUILD is not here.
# BLOCK_VIEW_ROOT holds each block's views in a folder of its name, and
# BLOCK_VIEW_DIR holds them side by side, as a top's block/views folder does.
proc block_view {block suffix} {
  if {[info exists ::env(BLOCK_VIEW_ROOT)]} {
    return $::env(BLOCK_VIEW_ROOT)/$block/${block}$suffix
  }
  return $::env(BLOCK_VIEW_DIR)/${block}$suffix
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

# The messages of the constraints are kept for a caller that counts them.
# The capture would swallow an error, so one is raised again after it.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(SDC)} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
set_propagated_clock [all_clocks]

# Loads set by the constraints are timed only once the parasitics are read again
read_parasitics
