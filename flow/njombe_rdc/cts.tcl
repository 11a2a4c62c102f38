# ============================================================================
# cts.tcl  Top clock trunks, trees, SRAM branches and repair
# ============================================================================

set design njombe_rdc
set blocks {rdc_ingest}
source flow/common/tech.tcl
source flow/common/report.tcl
source flow/common/cts.tcl
source flow/njombe_rdc/libraries.tcl
source tools/layout.tcl

read_top_libraries $timing_corners

read_db $build/place.odb
setup_timing
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform prices clock wires at 51 ohm/um, while the trees are routed on
# M4 to M7 at about 19 or less
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The builder puts SRAMs and partitions on one macro tree, which clocks the
# SRAMs well before the bank-pair registers. Their pins are cut loose here
# and hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Floorplan landmarks
# ----------------------------------------------------------------------------

# Partitions west to east, the SRAM block's edges and its bank-pair channels
set partitions {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "rdc_ingest"} {
    lappend partitions [list [$box xMin] $inst]
  } elseif {$master eq $sram_master} {
    lappend sram_boxes [list [$box xMin] [$box xMax]]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
set sram_boxes [lsort -integer -index 0 $sram_boxes]
if {[llength $partitions] != 4 || [llength $sram_boxes] != 16} {
  error "expected 4 partitions and 16 SRAMs, found [llength $partitions] and [llength $sram_boxes]"
}
lassign $partitions p0 p1 p2 p3

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set entry_x     [expr {([um [$core xMin]] + [um [[$p0 getBBox] xMin]]) / 2}]
set block_west  [um [lindex $sram_boxes 0 0]]
set block_east  [um [lindex $sram_boxes end 1]]
set west_gap_x  [expr {([um [[$p1 getBBox] xMax]] + $block_west) / 2}]
set east_gap_x  [expr {($block_east + [um [[$p2 getBBox] xMin]]) / 2}]

# A bank-pair channel lies between the two SRAMs of each column
set channels {}
for {set index 0} {$index < 16} {incr index 2} {
  set west_edge [um [lindex $sram_boxes $index 1]]
  set east_edge [um [lindex $sram_boxes [expr {$index + 1}] 0]]
  lappend channels [expr {($west_edge + $east_edge) / 2}]
}
set block_centre [expr {($block_west + $block_east) / 2}]
# Of two channels equally near the centre the western one is taken, since
# the trunk comes from the west
set tap_channel 0
foreach centre $channels {
  set distance [expr {round(10 * abs($centre - $block_centre))}]
  set best [expr {round(10 * abs([lindex $channels $tap_channel] - $block_centre))}]
  if {$distance < $best} {
    set tap_channel [lsearch $channels $centre]
  }
}
set tap_x [lindex $channels $tap_channel]
set ingest_x [lindex $channels [expr {$tap_channel + 1}]]

# The partitions' clock pins sit at mid height on their edges
lassign [[$p0 findITerm clk_core] getAvgXY] found pin_x pin_y
set mid_y [um $pin_y]
set row_h [expr {[um [[[lindex [$block getRows] 0] getSite] getHeight]]}]

puts [format "Clock landmarks (um): entry %.1f, west gap %.1f, tap %.1f, ingest repeaters %.1f, east gap %.1f, mid height %.1f" \
        $entry_x $west_gap_x $tap_x $ingest_x $east_gap_x $mid_y]

# ----------------------------------------------------------------------------
# Trunks and partition branches
# ----------------------------------------------------------------------------

# clk_core runs at mid height from the west port to a tap in the bank-pair
# channel nearest the SRAM block's centre. There the trunk drives the local
# root, the root of the tree builder's tree of the top's registers. A branch
# buffer beside it feeds the partitions' pins, P1 and P0 from the gap west of
# the SRAM block and P2 and P3 from the gap east of it, and keeps the 390 um
# of their wires off the local root. The branches to P0
# and P3 cross P1 and P2 on M6 and drop in the plain channels. Repeaters
# stand only where rows are free of partitions and SRAMs. On the 0.16 um rule
# one BUFx24 drives the 330 um from the entry to the tap faster (about 80 ps
# at SS) than two stages of 160 um (about 120 ps), so the trunk has no
# repeater between.
# Clock cells are LVT, some 15% faster at SS than RVT, since the insertion
# is nearly all cell delay
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set trunk_cells {}

proc clock_buffer {name x y input} {
  global block trunk_master trunk_cells dbu
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $name
  return $net
}

# Loads of the clk_core port, sorted into partition pins and the rest
set port_net [[$block findBTerm clk_core] getNet]
set partition_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "rdc_ingest"} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}

set net [clock_buffer clk_core_port $entry_x $mid_y $port_net]
set local_net [clock_buffer clk_core_local $tap_x $mid_y $net]
set branch_net [clock_buffer clk_core_branch $tap_x [expr {$mid_y + 2 * $row_h}] $net]
set west_net  [clock_buffer clk_core_west $west_gap_x [expr {$mid_y + 2 * $row_h}] $branch_net]
set east_net  [clock_buffer clk_core_east $east_gap_x [expr {$mid_y + 2 * $row_h}] $branch_net]
set tap_net $local_net

foreach iterm $register_pins {
  $iterm connect $local_net
}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  $iterm connect [expr {$inst eq $p0 || $inst eq $p1 ? $west_net : $east_net}]
}

# The ingest clocks have no sink at the top but their partition's pin. P0's
# pin lies beside the port and P1's just across P0, so each gets one buffer
# at the entry. The lines to P2 and P3 are repeated at the gaps beside the
# SRAM block and in the channel east of the tap, and cross P2 (and P3) on M6.
# One stage from the entry to that channel would be some 25 ps faster, but
# sign-off's extraction prices the rule's wires at minimum width, and over
# 376 um it read the lines 87 ps later at FF than the flow, which the ingest
# ports' hold padding did not cover.
set stops [list \
  clk_ing0 [list $entry_x] \
  clk_ing1 [list $entry_x] \
  clk_ing2 [list $entry_x $west_gap_x $ingest_x $east_gap_x] \
  clk_ing3 [list $entry_x $west_gap_x $ingest_x $east_gap_x]]
set offset 4
dict for {port positions} $stops {
  set net [[$block findBTerm $port] getNet]
  set pins [$net getITerms]
  foreach iterm $pins {
    $iterm disconnect
  }
  set index 0
  foreach x $positions {
    set net [clock_buffer ${port}_repeater$index $x [expr {$mid_y + $offset * $row_h}] $net]
    incr index
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  set offset [expr {$offset > 0 ? -$offset : 2 - $offset}]
}

detailed_placement
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}
global_connect

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# Some gates clock registers spread over up to 240 um of the SRAM block (the
# bitmap file's request register, the index's count stages), and the builder
# then balances the whole tree to their deep branches. A gate whose registers
# span more than 60 um, or number more than 64, gets a copy for each group of
# registers along x, placed at the group's centre, with the same clock,
# enable and test enable.
set gate_span 60.0
set gate_group 64
set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set span [um [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
  set groups [expr {max(int(ceil($span / $gate_span)), int(ceil([llength $sinks] / double($gate_group))))}]
  if {$groups < 2} {
    continue
  }
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {$members eq ""} {
      break
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$group"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gate getName]_copy${group}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "Clock gate copies: $gate_copies"
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder builds from the local root at the tap only, so its clock
# is moved there for this run. The output clock is generated from it
# as in the constraints.
delete_generated_clock [get_clocks {clk_out_div clk_out}]
delete_clock [all_clocks]
create_clock -name clk_core -period 1000 [get_pins clk_core_local/Y]
create_generated_clock -name clk_out_div -source [get_pins clk_core_local/Y] -divide_by 2 \
  [get_pins u_clock_div.u_clock_mux.u_mux/Y]

set clock_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The builder's skew on purpose (55 ps in the tree, 90 ps once routed) took
# the top's registers past their 80 ps limit, so the tree is balanced
# without looking at the data paths
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_buffer $clock_buffer -apply_ndr none {*}[tree_balance_options]

delete_generated_clock [get_clocks clk_out_div]
delete_clock [all_clocks]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# With LVT cells the builder's tree puts the top's flops about 45 ps after
# the partitions', close to the 100 ps allowed across the hierarchy. The
# partitions' branch is therefore moved from the trunk to the local root's
# output, one stage later, once the builder is done with that net.
unset_dont_touch [get_cells clk_core_branch]
set branch_input [[$block findInst clk_core_branch] findITerm A]
$branch_input disconnect
$branch_input connect $local_net
set_dont_touch [get_cells clk_core_branch]

# ----------------------------------------------------------------------------
# Wire rules
# ----------------------------------------------------------------------------

# The trunks and branches take 0.16 um on M6 and M7, the smallest wide width
# of the layers' width table, which cuts their resistance fivefold. The
# builder's first two levels below the tap keep double width and spacing.
create_ndr -name clock_trunk_wide -width {M6:M7 0.16} -spacing {M6:M7 0.064}
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}

proc buffer_input_net {inst} {
  return [[$inst findITerm A] getNet]
}

set wide_nets {}
foreach port {clk_core clk_ing0 clk_ing1 clk_ing2 clk_ing3} {
  lappend wide_nets [[[$block findBTerm $port] getNet] getName]
}
foreach name $trunk_cells {
  if {$name ne "clk_core_local"} {
    lappend wide_nets ${name}_net
  }
}
foreach name $wide_nets {
  assign_ndr -ndr clock_trunk_wide -net $name
}

set upper_nets [list $local_net]
foreach iterm [$local_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_buffer $inst]} {
    lappend upper_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $upper_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own on the net two levels above the leaf
# that clocks the nearest ungated register of its bank pair. The SRAM then
# sees its edge about one tree level (some 60 ps at SS) ahead of the
# registers, so its 50 ps input hold is met with few buffers. The SRAM's
# 25 fF clock pin stays off the gated branches, whose clock gates are small.
set sram_levels 2

# A net is ungated when buffers alone lead from it to a clock port
proc ungated {net} {
  while {[$net getBTerms] eq ""} {
    set driver [driver_inst $net]
    if {![is_buffer $driver]} {
      return 0
    }
    set net [buffer_input_net $driver]
  }
  return 1
}

proc nearest_leaf_net {sram bank} {
  set block [ord::get_db_block]
  lassign [[$sram findITerm clk] getAvgXY] found sram_x sram_y
  set best ""
  set best_distance 0
  set checked [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank_pair\\." [$inst getName]]} {
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {![dict exists $checked [$net getName]]} {
      dict set checked [$net getName] [ungated $net]
    }
    if {![dict get $checked [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_report [open $build/reports/cts_sram_branches.rpt w]
puts $sram_report [format "%-44s %-36s %s" SRAM "branch net" levels]
foreach entry $srams {
  lassign $entry sram old_net
  regexp {g_bank\\?\[(\d+)} [$sram getName] -> bank
  set net [nearest_leaf_net $sram $bank]
  if {$net eq ""} {
    error "SRAM [$sram getName] has no ungated register of its bank pair nearby"
  }
  set levels 0
  while {$levels < $sram_levels && [$net getBTerms] eq "" && $net ne $local_net} {
    set net [buffer_input_net [driver_inst $net]]
    incr levels
  }

  set name "sram_clkbuf_$bank[string index [lindex [split [$sram getName] .] end-1] end]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  [$sram findITerm clk] connect $branch
  lassign [[$sram findITerm clk] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $sram_report [format "%-44s %-36s %d" [$sram getName] [$net getName] $levels]
}
close $sram_report
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider clock
# ----------------------------------------------------------------------------

# The tree builder clocks the divider flop with the other clk_core sinks, so
# the output domain sees its own tree on top of clk_core's, some 400 ps (SS)
# late, and every clk_core path into the gather registers would need that
# much hold padding. The flop is moved up the clk_core tree by that gap.
proc pin_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return [expr {($early + $late) / 2}]
}

proc net_arrival {net} {
  set driver [driver_inst $net]
  return [pin_arrival [get_pins [$driver getName]/Y] ss clk_core]
}

# The divider flop drives the clock mux through an inverter or a buffer
set clock_mux [$block findInst u_clock_div.u_clock_mux.u_mux]
set divider ""
foreach iterm [$clock_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_inst [$iterm getNet]]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set driver [driver_inst [[$driver findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [[$driver getMaster] isSequential]} {
    set divider $driver
  }
}
if {$divider eq ""} {
  error "no divider flop drives [$clock_mux getName]"
}

set divider_pin [$divider findITerm CLK]
set gap [expr {[mean_clock_arrival clk_out_div ss] - [mean_clock_arrival clk_core ss]}]
set net [$divider_pin getNet]
set target [expr {[net_arrival $net] - $gap}]
set levels 0
while {$net ne $tap_net && [is_buffer [driver_inst $net]] && [net_arrival $net] > $target} {
  set upper [buffer_input_net [driver_inst $net]]
  if {[$upper getBTerms] ne "" || ![is_buffer [driver_inst $upper]]} {
    break
  }
  set net $upper
  incr levels
}
# A buffer of its own beside the flop keeps the long branch's slew off its
# clock pin
set divider_buffer [odb::dbInst_create $block $buffer_master divider_clkbuf]
set divider_net [odb::dbNet_create $block divider_clkbuf_net]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect $net
[$divider_buffer findITerm Y] connect $divider_net
$divider_pin connect $divider_net
lassign [$divider getLocation] x y
$divider_buffer setLocation $x $y
$divider_buffer setPlacementStatus PLACED
puts [format "Divider flop %s moved %d levels up to %s (gap %.1f ps at SS)" \
        [$divider getName] $levels [$net getName] $gap]

# The flop's output reaches the clock mux, directly or through an inverter,
# and hold repair leaves the nets on that way alone. Their data loads (the
# divider's own toggle, the core-side phase copy and the scan successor),
# clocked some 400 ps later, get a net of their own that the repair can pad.
# The buffers, whose names get a number appended, are dont_touch, or setup
# repair would take them out again.
proc leads_to_mux {inst mux} {
  if {$inst eq $mux} {
    return 1
  }
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [leads_to_mux [$iterm getInst] $mux]} {
      return 1
    }
  }
  return 0
}

set net [[$divider findITerm QN] getNet]
set stage 0
while {$net ne ""} {
  set next ""
  set data_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $clock_mux} {
      continue
    }
    if {$next eq "" && $inst ne $divider && [leads_to_mux $inst $clock_mux]} {
      set next [[$inst findITerm Y] getNet]
      continue
    }
    lappend data_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $data_loads] > 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $data_loads \
      -buffer_name divider_data$stage -net_name divider_data${stage}_net
    set_dont_touch [get_cells divider_data${stage}*]
    incr stage
  }
  set net $next
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Test bypass of the clock mux
# ----------------------------------------------------------------------------

# In shift the mux passes clk_core to the output tree. The builder hangs that
# input near its root, so the gather registers saw their edge some 150 ps
# (SS) before the core flops that they feed, and shift missed hold. The
# input is moved to the nearby clock net whose arrival is the latest before
# the divided clock's at the mux's other input, behind a line of small
# buffers that makes up the rest, so that both modes clock the output tree
# alike.
proc leads_to_divider {net divider} {
  set driver [driver_inst $net]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set driver [driver_inst [[$driver findITerm A] getNet]]
  }
  return [expr {$driver eq $divider}]
}

set bypass_pin ""
set divided_pin ""
foreach iterm [$clock_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[leads_to_divider $net $divider]} {
    set divided_pin $iterm
  } elseif {[is_buffer [driver_inst $net]] && [ungated $net]} {
    set bypass_pin $iterm
  }
}
if {$bypass_pin eq "" || $divided_pin eq ""} {
  error "the clock mux's bypass or divided input was not found"
}

set mux_name [$clock_mux getName]
set target [pin_arrival [get_pins $mux_name/[[$divided_pin getMTerm] getName]] ss clk_core]
lassign [$clock_mux getLocation] mux_x mux_y
set reach [expr {80 * $dbu}]
set best ""
set best_arrival 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_inst $net]
  if {![is_buffer $driver]} {
    continue
  }
  lassign [$driver getLocation] x y
  if {abs($x - $mux_x) + abs($y - $mux_y) > $reach || ![ungated $net]} {
    continue
  }
  set arrival [net_arrival $net]
  if {$arrival ne "" && $arrival <= $target - 25 && ($best eq "" || $arrival > $best_arrival)} {
    set best $net
    set best_arrival $arrival
  }
}
if {$best eq ""} {
  error "no clock net near $mux_name arrives before [format %.1f $target] ps"
}
# A BUFx12 first (some 25 ps at SS with its wire), then BUFx2 cells of
# some 17 ps each
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stages [expr {1 + round(($target - $best_arrival - 25) / 17.0)}]
set net $best
for {set stage 0} {$stage < $stages} {incr stage} {
  set master [expr {$stage == 0 ? $buffer_master : $delay_master}]
  set buffer [odb::dbInst_create $block $master bypass_clkbuf$stage]
  set output [odb::dbNet_create $block bypass_clkbuf${stage}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells bypass_clkbuf$stage]
  set net $output
}
$bypass_pin disconnect
$bypass_pin connect $net
detailed_placement
global_connect
set bypass_arrival [pin_arrival [get_pins $mux_name/[[$bypass_pin getMTerm] getName]] ss clk_core]
puts [format "Clock mux bypass moved to %s (%.1f ps at SS) through %d buffers, %.1f ps at the mux against %.1f ps divided" \
        [$best getName] $best_arrival $stages $bypass_arrival $target]

# ----------------------------------------------------------------------------
# Output clock port
# ----------------------------------------------------------------------------

# The clock mux drives the output tree and the clk_out port on one net. The
# port gets a buffer of its own at the south edge, so that no port meets
# logic unbuffered, and the tree keeps its latency.
set port [$block findBTerm clk_out]
set mux_net [$port getNet]
$mux_net rename clk_out_mux
set port_net [odb::dbNet_create $block clk_out]
$port_net setSigType CLOCK
set port_buffer [odb::dbInst_create $block $buffer_master clk_out_port_buffer]
[$port_buffer findITerm A] connect $mux_net
[$port_buffer findITerm Y] connect $port_net
$port disconnect
$port connect $port_net
set port_box [$port getBBox]
set core [$block getCoreArea]
$port_buffer setLocation [$port_box xMin] [$core yMin]
$port_buffer setPlacementStatus PLACED
detailed_placement
global_connect

# The output domain's budgets follow the moved tree
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

stage_report $build/reports/cts_tree.rpt \
  "Clock trees before repair, slow and fast corners, estimated wires" {}
report_cts -out_file $build/reports/cts_buffers.rpt

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# The long ingest trees to P2 and P3 read some 130 ps later on estimated
# wires than after extraction, and hold padding on the ingest inputs sized to
# the estimate then missed setup by 80 ps. The flow keeps 150 ps more setup
# uncertainty on those clocks, so the padding leaves room for it.
set_clock_uncertainty -setup 200 [get_clocks clk_ing*]

repair_design
repair_timing -setup -setup_margin 30

# Hold is repaired to 10 ps, which the routed wires and the views' rounding
# take back. The platform bars the HB delay cells with the other fractional
# drives, but for their area they give up to twice the delay of a BUFx2, so
# they are freed for hold repair alone. HB4xp67 stays barred: chains of it on
# the ingest inputs, at 1 fF a stage, overshot setup once extracted.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
set before_hold [instance_names]
unset_dont_use $hold_cells
# Sign-off reads the ingest trees to P2 and P3 some 30 ps later at FF than
# the flow's extraction, so the ingest ports are padded against 42 ps more
# hold uncertainty
set_clock_uncertainty -hold 50 [get_clocks clk_ing*]
repair_timing -hold -hold_margin 10
set_clock_uncertainty -hold 8 [get_clocks clk_ing*]
set_dont_use $hold_cells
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
