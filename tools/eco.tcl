# ============================================================================
# eco.tcl  Netlist function change of the layout tool
# ============================================================================

# Takes the loaded netlist to the function of a new one, keeping every cell
# that still serves, and returns the count of nets with other pins
proc take_netlist_function {netlist} {
  return [update_netlist $netlist]
}
