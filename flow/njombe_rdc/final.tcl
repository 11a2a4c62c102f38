# ============================================================================
# final.tcl  Top layout files, parasitics, GDS and picture
# ============================================================================

set design njombe_rdc
set blocks {rdc_ingest}
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/final.tcl
source flow/njombe_rdc/libraries.tcl

read_top_libraries $timing_corners
read_db $build/eco.odb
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
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build/final.spef
}
read_constraints_on_wires

lassign [note_hold_buffers $build/eco_hold.txt $build/final_hold.txt {}] hold_count hold_area
stage_report $build/reports/final_timing.rpt \
  "Routed layout, slow and fast corners, extracted parasitics" \
  [hold_figures $hold_count $hold_area]

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

# The partition comes in as its own routed GDS. The SRAMs have no layout in
# the platform and stay empty boxes, as in the stock flow.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/njombe_rdc/gds_merge.py --def $build/final.def --top $design \
  --tech $platform_dir/KLayout/asap7.lyt --lef {*}[lef_files] \
  --gds {*}[cell_gds_files] [file dirname $build]/rdc_ingest/final.gds \
  --empty $sram_master --out $build/final.gds > $build/final_gds.log 2>@1

write_picture $build/final.def $build/final.png [lef_files]
