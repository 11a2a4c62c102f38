# ============================================================================
# cts.tcl  Ingest partition clock trees and repair after them
# ============================================================================

set design rdc_ingest
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/common/clock_tree.tcl
source tools/layout.tcl

read_corner_libraries $timing_corners
read_db $build/place.odb
setup_timing
set_routing_layers -signal M2-M5 -clock M4-M5

# The platform prices clock wires at 51 ohm/um, while the trees are routed on
# M4 and M5 at about 19, which would make the tree deeper than it is
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# The placement buffers only the outputs, and sign-off wants a buffer at every
# input that switches. Inputs that are buffered already are skipped, so this
# does nothing once the placement buffers them too.
set input_buffers [buffer_bare_inputs BUFx2_ASAP7_75t_R]
puts "Input buffers: $input_buffers"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Large buffers above the leaves, and leaves that may reach 60 ps of slew at
# SS, which takes clk_ing from eight cells between pin and flop to six. The
# tree cells are LVT, some 15% faster at SS than RVT, since the insertion is
# nearly all cell delay.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L {*}[tree_slew_options 60]

# The builder puts the four clk_core gates two and three buffers below its
# root and repeats that depth under each gate. Its tree is replaced by one in
# which two roots at the pin drive the gates, and each gate, sized to its
# load, drives its leaves. The FIFO gate's flops span the block, so it gets a
# copy for each 25 fF of leaves. The gates are LVT, as are the other clock
# cells. ICG cells stay barred for synthesis and repair, so that neither adds
# nor resizes a gate off the tree. Only the tree knows a gate's load, so it
# picks the size here.
set core_tree [dict create \
  root        BUFx24_ASAP7_75t_L \
  branch      BUFx24_ASAP7_75t_L \
  gate        BUFx24_ASAP7_75t_L \
  gates       {ICG*_ASAP7_75t_L} \
  leaves      {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  leaf_load   40.0 \
  leaf_slew   20.0 \
  gate_slew   45.0 \
  gate_load   25.0 \
  branch_load 30.0 \
  root_load   30.0 \
  roots       2 \
  gate_reach  20.0]
remove_buffers {*}[clock_buffers clk_core]
build_gated_tree clk_core $core_tree
global_connect
detailed_placement
estimate_parasitics -placement
keep_clock_trees
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

stage_report $build/reports/cts_tree.rpt \
  "Clock trees before repair, slow and fast corners, estimated wires" {}
report_clock_levels $build/reports/cts_levels.rpt ss

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 30

# Flat timing at the top reads hold inside a block some 5 ps worse than the
# block alone, so hold is repaired to 10 ps
set before_hold [instance_names]
repair_timing -hold -hold_margin 10
lassign [note_hold_buffers "" $build/cts_hold.txt [added_instances $before_hold]] \
  hold_count hold_area

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
stage_report $build/reports/cts_timing.rpt \
  "Clock trees after repair, slow and fast corners, estimated wires" \
  [hold_figures $hold_count $hold_area]

write_db $build/cts.odb
