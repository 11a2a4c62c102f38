# ============================================================================
# njombe_rdc.tcl  Functional ECO on the routed top
# ============================================================================

set design njombe_rdc
set blocks {rdc_ingest}
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/common/final.tcl
source flow/common/scan.tcl
source flow/njombe_rdc/libraries.tcl
source flow/eco/apply_patch.tcl

# The released top is timed with the ECO'd partition's views from the start
set release $::env(RELEASE_BUILD)
read_top_libraries {ss SS tt TT ff FF}
read_db $release/final.odb
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_partition_layers M2-M7 M4-M7

set block [ord::get_db_block]
set setup_margin 5
set hold_margin  0

read_extraction $build/eco_before.spef
stage_report $build/reports/eco_before.rpt \
  "Released top with the ECO'd partition's views, three corners, extracted parasitics" {}

# ----------------------------------------------------------------------------
# Ends that the new views move
# ----------------------------------------------------------------------------

# The release's own repair held setup to 5 ps and hold to 0 ps at every
# corner, so an end below those before the patch was moved by the partition's
# new views. Its net may be repaired with the patched ones.
set moved [dict create]
set view_nets {}
foreach scene [sta::scenes] {
  foreach {side margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay $side -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[sta::time_sta_ui [$path slack]] < $margin} {
        dict set moved [get_full_name [$path pin]] $side
        set iterm [sta::sta_to_db_pin [$path pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend view_nets [[$iterm getNet] getName]
        }
      }
    }
  }
}
puts [format "ECO: %d ends below the margins with the new views" [dict size $moved]]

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

# u_gather.record_lost takes a leaf of clk_core's tree. u_gather.entry_lost
# sits behind the entry_clk gate in the RTL and takes that gate's output, the
# net of the other entry registers. The hand-built tree keeps every cell.
set leaves [connect_register_clocks $added]
lassign [splice_scan_chains $added [read_chain_order $release/reports/scan_chains.order]] order inserted
write_chains $release/reports/scan_chains.rpt $build/reports/scan_chains.rpt $order
write_db $build/eco_patched.odb

# ----------------------------------------------------------------------------
# Buffering of the patched nets
# ----------------------------------------------------------------------------

# The inverted entry_lost bit reaches the 128 NOR2x1 of gth_win_bitmap from
# one INVx1. Only new cells and patched nets may change, so the repair buffers
# the new nets and leaves the rest.
hold_unpatched [new_cells $before_cells] [concat [changed_nets $before_nets [net_states]] $view_nets]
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
  "Patched top at global route, three corners, estimated wires" \
  [slack_through $patched_pins]

# Hold as the release's last repair did it: 42 ps more hold uncertainty on the
# ingest clocks, and the late wire delays of the local roots' and spines'
# nets taken twice, to 15 ps. Sign-off reads both some way worse than this
# extraction does. The patch also pads clk_core paths into gth_win_bitmap,
# whose divided clock leaves the trunk at the divider's buffer. Sign-off
# reads that branch of the wide trunk some 60 ps later at FF, against some
# 45 ps at the local roots, and failed such ends by 8 ps at 16 ps here, so
# the divided clock takes 30 ps more hold uncertainty.
set hold_repair_margin 15
set spine_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"
      && [regexp {^clk_core_(local|spine)} [$net getName]]} {
    lappend spine_nets [get_nets [$net getName]]
  }
}
set hold_settings {
  set_clock_uncertainty -hold 50 [get_clocks clk_ing*]
  set_clock_uncertainty -hold 38 [get_clocks clk_out*]
  set_timing_derate -late -clock -net_delay 2.0 $spine_nets
}
set hold_reset {
  set_timing_derate -late -clock -net_delay 1.05 $spine_nets
  set_clock_uncertainty -hold 8 [get_clocks {clk_ing* clk_out*}]
}

global_route -start_incremental
set before_repair [net_states]
set hold_added [repair_patched [new_cells $before_cells] \
                  [concat [changed_nets $before_nets $before_repair] $view_nets] \
                  $setup_margin $hold_repair_margin $hold_settings $hold_reset]
legalize_new_cells
take_up_wires [changed_nets $before_repair [net_states]]
write_db $build/eco_repaired.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build/reports/eco_drc.rpt
set violations [route_nets {} M7 $build/reports/eco_congestion.rpt $drc_report]
read_extraction $build/eco_routed.spef

# A second repair on the extracted wires where a patched path still misses
set patched_pins [get_pins -of_objects [get_cells [concat [new_cells $before_cells] $rewired]]]
if {[patched_misses $patched_pins $setup_margin $hold_margin]} {
  remove_fillers
  global_route -start_incremental
  set before_repair [net_states]
  lappend hold_added {*}[repair_patched [new_cells $before_cells] \
                           [concat [changed_nets $before_nets $before_repair] $view_nets] \
                           $setup_margin $hold_repair_margin $hold_settings $hold_reset]
  legalize_new_cells
  set violations [route_nets [changed_nets $before_repair [net_states]] M7 \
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
dict for {pin side} $moved {
  lappend details [format "view     %-40s %s" $pin $side]
}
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
set change_figures [list "ends moved by the views" [dict size $moved] \
                         "nets rerouted" [llength $rerouted] \
                         "nets with other pins" [llength $patched_nets] \
                         "nets moved by the router" [llength $router_nets] \
                         "nets removed" [llength $dropped_nets] \
                         "router violations" $violations]
write_changes $build/reports/eco_changes.txt "Functional ECO on the released top" $changes \
  $change_figures $details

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
  "Top after the ECO, three corners, extracted parasitics" $figures

# Each mode and corner alone, since one session with several corners mixes
# their latencies on the divided clock
set stream [open $build/reports/eco_timing.rpt a]
puts $stream ""
puts $stream [format "%-6s %-6s %10s %10s %12s" mode corner "setup (ps)" "hold (ps)" unannotated]
foreach row [time_every_mode $design $build/final.odb $build/final.spef $block_views] {
  puts $stream [format "%-6s %-6s %10s %10s %12s" {*}$row]
}
close $stream

# The partition comes in as its ECO'd GDS. The SRAMs have no layout in the
# platform and stay empty boxes, as in the stock flow.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/njombe_rdc/gds_merge.py --def $build/final.def --top $design \
  --tech $platform_dir/KLayout/asap7.lyt --lef {*}[lef_files] \
  --gds {*}[cell_gds_files] $::env(PARTITION_GDS) \
  --empty $sram_master --out $build/final.gds > $build/final_gds.log 2>@1

exec $python flow/eco/picture.py --gds $build/final.gds --layers $platform_dir/KLayout/asap7.lyp \
  --marks $build/reports/eco_cells.txt --out $build/final.png --detail $build/final_eco_cells.png \
  > $build/final_picture.log 2>@1
