# ============================================================================
# write_netlist.tcl  Netlist of a stage for the equivalence check
# ============================================================================

source flow/common/tech.tcl

set stage $::env(STAGE)

read_libraries
read_db $build/$stage.odb

# Scan outputs
# The RTL drives scan_out low until the layout stitches the chains, so the
# equivalence copy leaves these ports out and holds scan_en at zero.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL*} $build/${stage}_equiv.v
