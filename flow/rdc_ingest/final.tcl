# ============================================================================
# final.tcl  Ingest partition layout files, parasitics, GDS and views
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/final.tcl

read_corner_libraries $timing_corners
read_db $build/route.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

lassign [note_hold_buffers $build/grt_hold.txt $build/final_hold.txt {}] hold_count hold_area
stage_report $build/reports/final_timing.rpt \
  "Routed layout, slow and fast corners, extracted parasitics" \
  [hold_figures $hold_count $hold_area]

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

write_merged_gds $build/final.def $build/final.gds $design
write_picture $build/final.def $build/final.png [lef_files]

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

write_corner_views flow/rdc_ingest/views.tcl final
file copy -force $build/final.v $build/views/$design.v
file copy -force $build/final.spef $build/views/$design.spef
