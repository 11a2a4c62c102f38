# ============================================================================
# route.tcl  Ingest partition fill and detailed route
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/route.tcl

read_corner_libraries $timing_corners
read_db $build/grt.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_partition_layers M2-M5 M4-M5

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# the routes are only checked
set antenna_nets [check_antennas -report_file $build/reports/route_antennas.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in before the detailed route, which then keeps its wires clear of
# the decaps' metal
fill_rows $vt_tags

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M5 \
  -verbose 1
set violations [router_violations $drc_report]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report $build/reports/route_timing.rpt \
  "Detailed route, slow and fast corners, estimates from the guides" \
  [list router_violations $violations antenna_nets $antenna_nets]

write_db $build/route.odb
