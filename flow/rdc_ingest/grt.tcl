# ============================================================================
# grt.tcl  Ingest partition global route and repair on its wires
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/route.tcl

read_corner_libraries $timing_corners
read_db $build/cts.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]

# M5 is the partition's top layer, since the top routes over it on M6 and M7
set_partition_layers M2-M5 M4-M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report $build/reports/grt_routed.rpt \
  "Global route before repair, slow and fast corners, routed estimates" {}

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10

set before_hold [instance_names]
repair_timing -hold -hold_margin 10
lassign [note_hold_buffers $build/cts_hold.txt $build/grt_hold.txt \
           [added_instances $before_hold]] hold_count hold_area

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report $build/reports/grt_timing.rpt \
  "Global route after repair, slow and fast corners, routed estimates" \
  [hold_figures $hold_count $hold_area]

write_db $build/grt.odb
