# ============================================================================
# write_scan_netlist.tcl  Placed netlist with its stitched chains
# ============================================================================

if {$::env(LEVEL) eq "njombe_rdc"} {
  set blocks {rdc_ingest}
}
source flow/common/tech.tcl

read_libraries
read_db $build/place.odb

write_verilog -remove_cells {TAPCELL*} $::env(OUT)
