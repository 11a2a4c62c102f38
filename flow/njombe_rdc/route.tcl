# ============================================================================
# route.tcl  Top global route, repair, fill and detailed route
# ============================================================================

set design njombe_rdc
set blocks {rdc_ingest}
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/njombe_rdc/libraries.tcl

read_top_libraries $timing_corners
read_db $build/cts.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]

# M6 and M7 carry the wires over the partitions, whose own routing ends on M5
set_partition_layers M2-M7 M4-M7

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_on_wires

# The ingest trees read later on estimated wires than after extraction, so
# the flow keeps 150 ps more setup uncertainty on them while it pads hold
set_clock_uncertainty -setup 200 [get_clocks clk_ing*]
stage_report $build/reports/grt_routed.rpt \
  "Global route before repair, slow and fast corners, routed estimates" {}

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

global_route -start_incremental

# scan_en is a constant in this mode, so the repair would leave its buffer
# tree alone. Shift mode switches it, so the case is lifted while slew and
# load are repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10

# Hold is repaired to 15 ps, with the HB delay cells freed as at the clock
# tree. Scan shift, which this session does not time, clocks the output
# domain through the mux bypass and read 4 ps short at 10.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
set before_hold [instance_names]
unset_dont_use $hold_cells
# Sign-off reads the ingest trees to P2 and P3 some 30 ps later at FF than
# the flow's extraction, so the ingest ports are padded against 42 ps more
# hold uncertainty
set_clock_uncertainty -hold 50 [get_clocks clk_ing*]
repair_timing -hold -hold_margin 15
set_clock_uncertainty -hold 8 [get_clocks clk_ing*]
set_dont_use $hold_cells

lassign [note_hold_buffers $build/cts_hold.txt $build/grt_hold.txt \
           [added_instances $before_hold]] hold_count hold_area

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt

estimate_parasitics -global_routing
stage_report $build/reports/grt_timing.rpt \
  "Global route after repair, slow and fast corners, routed estimates" \
  [hold_figures $hold_count $hold_area]
write_db $build/grt.odb

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# the routes are only checked
set antenna_nets [check_antennas -report_file $build/reports/route_antennas.rpt]

# Fill goes in before the detailed route, which then keeps its wires clear of
# the decaps' metal
fill_rows $vt_tags

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
set violations [router_violations $drc_report]

estimate_parasitics -global_routing
stage_report $build/reports/route_timing.rpt \
  "Detailed route, slow and fast corners, estimates from the guides" \
  [list router_violations $violations antenna_nets $antenna_nets]

write_db $build/route.odb
