# ============================================================================
# place.tcl  Ingest partition scan stitch and placement
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

read_libraries
read_db $build/floorplan.odb
setup_timing
set_routing_layers -signal M2-M5 -clock M4-M5

set place_density 0.65

# ----------------------------------------------------------------------------
# Rough placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density -overflow 0.3
scan_stitch {0 1 2 3} clk_core $build/reports/scan_chains.rpt

# Every output leaves through a buffer of its own, so the top sees one drive
# strength at each pin whatever flop the stitch or the RTL put behind it
buffer_ports -outputs

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design

# Ends are repaired to 50 ps of setup slack, which the clock tree and the
# routed wires will take back
repair_timing -setup -setup_margin 50

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_placement $build/reports/place_timing.rpt
write_db $build/place.odb
write_def $build/place.def

# The views need constraints of their own, so they come from a fresh session
exec [info nameofexecutable] -exit -no_init -threads $threads flow/rdc_ingest/views.tcl \
  > $build/views.log 2>@1

write_picture $build/place.def $build/place.png [lef_files]
