# ============================================================================
# write_scan_netlist.tcl  Stitched netlist of a placed or routed database
# ============================================================================

set blocks [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}]
source flow/common/tech.tcl

# The views of a block lie in BLOCK_VIEW_DIR, not beside BUILD, which is the
# output folder here so that nothing is written into the layout's folder
proc block_view {block suffix} {
  return $::env(BLOCK_VIEW_DIR)/${block}$suffix
}

read_libraries
read_db $::env(DB)

# Fill and decap cells carry no logic and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
