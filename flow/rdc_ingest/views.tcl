# ============================================================================
# views.tcl  Ingest partition abstract and slow timing view
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl

read_libraries
read_db $build/place.odb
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
read_sdc $views/view_constraints.sdc

estimate_parasitics -placement
write_timing_model -library_name ${design}_SS $views/${design}_SS.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
