# ============================================================================
# place.tcl  Top input buffers, scan stitch and placement
# ============================================================================

set design njombe_rdc
set blocks {rdc_ingest}
source flow/common/tech.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

read_libraries
read_db $build/floorplan.odb
setup_timing
set_routing_layers -signal M2-M7 -clock M4-M7

set place_density 0.60

# Every input gets a buffer of the top. Those of the ingest ports can only
# land in the band above the partitions.
buffer_ports -inputs

# ----------------------------------------------------------------------------
# Rough placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density -overflow 0.3
scan_stitch {0 1 2 3} clk_core $build/reports/scan_chains.rpt

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design

# The crossbar and gather wires span the strip, and repeaters sized for slew
# alone leave them far short, so setup is repaired before legalization, to
# 50 ps of slack that the clock tree and the routed wires will take back.
# The repair is held to 70.2% of the core in cells, partitions and SRAMs
# included, which is the flat utilization limit of 52% with the taps. When
# a few raw reset lines to the partitions started short, sizing every cell
# together once upsized 16,623 cells and took the top over that limit.
repair_timing -setup -setup_margin 50 -max_utilization 70.2

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set part_report [file dirname $build]/rdc_ingest/reports/place_timing.rpt
report_placement $build/reports/place_timing.rpt [list rdc_ingest [placed_cell_area $part_report]]
write_db $build/place.odb
write_def $build/place.def

write_picture $build/place.def $build/place.png [lef_files]
