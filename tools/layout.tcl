# ============================================================================
# layout.tcl  Clock tree options of the layout tool
# ============================================================================

# Options of the tree builder that set the slew its leaves aim at
proc tree_slew_options {slew} {
  return [list -max_slew $slew]
}

# Takes the standing trees, some of them built by hand, as the clock trees,
# so that the repair after them leaves every tree cell as it stands
proc keep_clock_trees {} {
  clock_tree_synthesis -keep_tree
}
