# ============================================================================
# rdc_ingest.tcl  Functional ECO on the routed partition
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/common/final.tcl
source flow/common/scan.tcl
source flow/eco/apply_patch.tcl

set release $::env(RELEASE_BUILD)
read_corner_libraries {ss SS tt TT ff FF}
read_db $release/final.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_partition_layers M2-M5 M4-M5

set block [ord::get_db_block]
set setup_margin 5
set hold_margin  0

read_extraction $build/eco_before.spef
stage_report $build/reports/eco_before.rpt \
  "Released layout before the ECO, three corners, extracted parasitics" {}

set before_cells [cell_states]
set before_nets  [net_states]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The patch names cells and nets of the released netlist, which the database
# keeps. Every line is checked before the first change.
set patch [read_patch $build/patch.txt]
check_patch $patch

set loose_nets      {}
set register_clocks [dict create]
set removed [remove_cells $patch]
set added   [add_cells $patch $removed]
set rewired [rewire_pins $patch]
set swept   [sweep_dead_buffers]
check_patched_nets $patch
global_connect
puts [format "Patch: %d cells removed, %d added, %d rewired, %d buffers left without loads" \
        [llength $removed] [llength $added] [llength $rewired] [llength $swept]]

set held [lock_kept_cells $before_cells]
place_new_cells $added

# ----------------------------------------------------------------------------
# Clock and scan of new registers
# ----------------------------------------------------------------------------

set leaves [connect_register_clocks $added]
lassign [splice_scan_chains $added [read_chain_order $release/reports/scan_chains.order]] order inserted
write_chains $release/reports/scan_chains.rpt $build/reports/scan_chains.rpt $order

# ----------------------------------------------------------------------------
# Buffering of the patched nets
# ----------------------------------------------------------------------------

# The new AO32x1 takes the D pins of the 32 data_q[24] flops, spread over the
# FIFO, from the INVx6 that keeps its other loads. Only new cells and patched
# nets may change, so the repair buffers the new net and leaves the rest.
hold_unpatched [new_cells $before_cells] [changed_nets $before_nets [net_states]]
estimate_parasitics -placement
repair_design
release_held
legalize_new_cells

# ----------------------------------------------------------------------------
# Global route and timing repair
# ----------------------------------------------------------------------------

# Only the nets with a changed pin lose their wires. The others keep the
# release's routes.
take_up_wires [changed_nets $before_nets [net_states]]
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
estimate_parasitics -global_routing

set patched_pins [get_pins -of_objects [get_cells [concat [new_cells $before_cells] $rewired]]]
stage_report $build/reports/eco_grt.rpt \
  "Patched partition at global route, three corners, estimated wires" \
  [slack_through $patched_pins]

global_route -start_incremental
set before_repair [net_states]
set hold_added [repair_patched [new_cells $before_cells] [changed_nets $before_nets $before_repair] \
                  $setup_margin $hold_margin]
legalize_new_cells
take_up_wires [changed_nets $before_repair [net_states]]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build/reports/eco_drc.rpt
set violations [route_nets {} M5 $build/reports/eco_congestion.rpt $drc_report]
read_extraction $build/eco_routed.spef

# A second repair on the extracted wires where a patched path still misses
set patched_pins [get_pins -of_objects [get_cells [concat [new_cells $before_cells] $rewired]]]
if {[patched_misses $patched_pins $setup_margin $hold_margin]} {
  remove_fillers
  global_route -start_incremental
  set before_repair [net_states]
  lappend hold_added {*}[repair_patched [new_cells $before_cells] [changed_nets $before_nets $before_repair] \
                           $setup_margin $hold_margin]
  legalize_new_cells
  set violations [route_nets [changed_nets $before_repair [net_states]] M5 \
                    $build/reports/eco_congestion.rpt $drc_report]
}
unlock_cells $held
write_db $build/eco_routed.odb

# ----------------------------------------------------------------------------
# Changes against the release
# ----------------------------------------------------------------------------

# Nets routed again are those with other pins and those that the router
# moved while it cleared the new wires
set after_nets [net_states]
check_clock_nets $before_nets $after_nets $leaves
set changes      [cell_changes $before_cells [cell_states]]
set patched_nets [changed_nets $before_nets $after_nets]
set router_nets  [router_moved_nets $before_nets $after_nets]
set dropped_nets [removed_nets $before_nets $after_nets]
set rerouted     [concat $patched_nets $router_nets]

set details {}
foreach item $leaves {
  lappend details [format "clock    %-40s %s" {*}$item]
}
foreach item $inserted {
  lappend details [format "scan     %-40s chain %s between %s and %s" {*}$item]
}
foreach name $swept {
  lappend details "unloaded $name"
}
foreach name $router_nets {
  lappend details "rerouted $name"
}
set change_figures [list "nets rerouted" [llength $rerouted] \
                         "nets with other pins" [llength $patched_nets] \
                         "nets moved by the router" [llength $router_nets] \
                         "nets removed" [llength $dropped_nets] \
                         "router violations" $violations]
write_changes $build/reports/eco_changes.txt "Functional ECO on the released partition" $changes \
  $change_figures $details

# The new cells and the registers whose scan input changed are marked
set marked [concat [dict get $changes added] [lmap item $inserted {lindex $item 3}]]
write_marks $build/reports/eco_cells.txt $marked

# ----------------------------------------------------------------------------
# Layout files and reports
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

read_extraction $build/final.spef

# Paths through the new cells and into the registers whose pins changed
set through [get_pins -of_objects [get_cells [concat [dict get $changes added] $rewired \
                                                     [lmap item $inserted {lindex $item 3}]]]]
file delete $build/reports/eco_paths.rpt
foreach side {max min} {
  report_checks -path_delay $side -through $through -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $build/reports/eco_paths.rpt
}

lassign [note_hold_buffers $release/final_hold.txt $build/final_hold.txt $hold_added] hold_count hold_area
set figures [concat [hold_figures $hold_count $hold_area] \
                    [list router_violations $violations \
                          cells_added [llength [dict get $changes added]] \
                          cells_removed [llength [dict get $changes removed]] \
                          cells_resized [llength [dict get $changes resized]] \
                          cells_moved [llength [dict get $changes moved]] \
                          nets_rerouted [llength $rerouted]] \
                    [slack_through $through]]
stage_report $build/reports/eco_timing.rpt \
  "Partition after the ECO, three corners, extracted parasitics" $figures

# Each mode and corner alone, as the own checks time them
set stream [open $build/reports/eco_timing.rpt a]
puts $stream ""
puts $stream [format "%-6s %-6s %10s %10s %12s" mode corner "setup (ps)" "hold (ps)" unannotated]
foreach row [time_every_mode $design $build/final.odb $build/final.spef] {
  puts $stream [format "%-6s %-6s %10s %10s %12s" {*}$row]
}
close $stream

write_merged_gds $build/final.def $build/final.gds $design

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/eco/picture.py --gds $build/final.gds --layers $platform_dir/KLayout/asap7.lyp \
  --marks $build/reports/eco_cells.txt --out $build/final.png --detail $build/final_eco_cells.png \
  > $build/final_picture.log 2>@1
