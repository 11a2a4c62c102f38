# ============================================================================
# views.tcl  Ingest partition abstract and timing view of one corner
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/cts.tcl

# The placement writes a slow view on estimated wires. The final stage calls
# this once for each corner, so that no view takes another corner's delays.
set stage  [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]

read_corner_libraries [list [string tolower $corner] $corner]
read_db $build/$stage.odb
source $platform_dir/setRC.tcl

# A driving cell on the clock port would be counted into every arc of the
# model, so the view is written from a copy of the constraints without them.
set views $build/views
file mkdir $views
set source [open $::env(SDC_FUNC) r]
set copy [open $views/view_constraints.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

if {$stage eq "place"} {
  read_sdc $views/view_constraints.sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_spef $build/$stage.spef
  read_sdc $views/view_constraints.sdc

  # Loads set after the parasitics are timed only once these are read again
  read_spef $build/$stage.spef
}

# The raw resets are cut from the view. The model would check them against
# this partition's clock pin, net of its own tree, so the top's part of their
# budget would move with that tree. Each level bounds its own part instead.
set_false_path -from [get_ports {rst_ing_n rst_core_n}]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Mean insertion delay of each clock to the partition's registers. The top
# counts the ingest port budgets from the flops' arrival, which is the arrival
# at the partition's clock pin plus this delay.
set insertion [open $views/${design}_${corner}_clock.tcl w]
puts $insertion "# Written by flow/rdc_ingest/views.tcl from the $stage layout, corner $corner"
foreach clock {clk_ing clk_core} {
  puts $insertion [format "set partition_insertion(%s) %.3f" $clock [mean_clock_arrival $clock]]
}
close $insertion
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
