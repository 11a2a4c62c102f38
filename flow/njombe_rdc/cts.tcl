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

# The SRAMs' clock pins are cut loose here and hung on the register tree
# once it stands, one level ahead of the bank-pair registers.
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
# channel nearest the SRAM block's centre. There the trunk drives two local
# roots, the roots of the top's register tree, and a branch buffer that
# feeds the partitions' pins, P1 and P0 from the gap west of the SRAM block
# and P2 and P3 from the gap east of it. The branches to P0 and P3 cross P1
# and P2 on M6 and drop in the plain channels. Repeaters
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
set local_east_net [clock_buffer clk_core_local_east $tap_x [expr {$mid_y - 2 * $row_h}] $net]
set branch_net [clock_buffer clk_core_branch $tap_x [expr {$mid_y + 2 * $row_h}] $net]
set west_net  [clock_buffer clk_core_west $west_gap_x [expr {$mid_y + 2 * $row_h}] $branch_net]
set east_net  [clock_buffer clk_core_east $east_gap_x [expr {$mid_y + 2 * $row_h}] $branch_net]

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
# bitmap file's request register, the index's count stages) or over both
# bands. Each gate's registers are cut into groups, across the longer side
# of their box, until a group's pins and wire fit the 40 fF that the largest
# gate drives in about 46 ps at SS. The gate serves the first group and a
# copy with the same clock, enable and test enable each other one, placed at
# the group's centre.
source flow/common/clock_tree.tcl
set gate_load 40.0
set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set groups [split_loads [input_loads [[$gate findITerm GCLK] getNet]] $gate_load]
  lassign [group_centre [lindex $groups 0]] x y
  place_centred $gate $x $y
  set index 0
  foreach members [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gate getName]_copy${index}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $members] x y
    place_centred $copy $x $y
    incr gate_copies
  }
}
puts "Clock gate copies: $gate_copies"
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Register tree below the tap
# ----------------------------------------------------------------------------

# The tree below the local roots is built here in three levels: spines,
# branch buffers beside groups of gates, then the gates themselves, which
# drive their registers directly. Ungated registers get a leaf buffer at the
# gates' level. Branches and leaves group their loads by position until a
# group fits the load that a BUFx24 drives in about 45 ps at SS. The ten
# spines each take an equal share of the branches' load.

# First clock gate sizes by load (fF), balanced once the tree stands. ICG
# cells stay barred for synthesis and repair, so the tree sets them here.
set gate_sizes {
  ICGx2_ASAP7_75t_L     6.0
  ICGx3_ASAP7_75t_L    12.0
  ICGx5_ASAP7_75t_L    22.0
  ICGx8DC_ASAP7_75t_L   Inf
}
set register_tree [dict create \
  leaf        BUFx12_ASAP7_75t_L \
  leaf_load   40.0 \
  branch      BUFx24_ASAP7_75t_L \
  branch_load 70.0 \
  spine       BUFx24_ASAP7_75t_L \
  spines      10]

# Cuts loads into a number of groups of equal load, pins and estimated wire,
# halving across the longer side of their box
proc split_even {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  lassign [group_box $loads] x0 y0 x1 y1
  set axis   [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set first  [expr {$count / 2}]
  set share  [expr {double($first) / $count}]
  set best   1
  set best_error Inf
  for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
    set low  [group_load [lrange $sorted 0 [expr {$cut - 1}]]]
    set high [group_load [lrange $sorted $cut end]]
    set error [expr {abs($low / ($low + $high) - $share)}]
    if {$error < $best_error} {
      set best $cut
      set best_error $error
    }
  }
  return [concat [split_even [lrange $sorted 0 [expr {$best - 1}]] $first] \
                 [split_even [lrange $sorted $best end] [expr {$count - $first}]]]
}

# Builds the levels below the loads of a root net and returns their counts.
# With spines set, the branches are served by that many spines, each over an
# equal share of their load, half of them from each root net. Without, the
# first root drives the branches.
proc build_register_tree {root_nets prefix settings gate_sizes} {
  set gate_pins {}
  set flop_loads {}
  foreach load [input_loads [lindex $root_nets 0]] {
    set iterm [lindex $load 0]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend flop_loads $load
    }
  }

  # Gate sizes
  foreach clock_pin $gate_pins {
    set gate [$clock_pin getInst]
    set load [group_load [input_loads [[$gate findITerm GCLK] getNet]]]
    foreach {master limit} $gate_sizes {
      if {$load <= $limit} {
        break
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $master]
  }

  # Leaves of the ungated registers
  set level_loads [lmap iterm $gate_pins {pin_load $iterm}]
  foreach group [split_loads $flop_loads [dict get $settings leaf_load]] {
    lassign [group_centre $group] x y
    lappend level_loads [add_driver ${prefix}_leaf_[incr ::tree_cells] \
                           [dict get $settings leaf] $x $y $group]
  }
  set leaf_count [expr {[llength $level_loads] - [llength $gate_pins]}]

  # Branches beside the gates
  set branch_loads {}
  foreach group [split_loads $level_loads [dict get $settings branch_load]] {
    lassign [group_centre $group] x y
    lappend branch_loads [add_driver ${prefix}_branch_[incr ::tree_cells] \
                            [dict get $settings branch] $x $y $group]
  }

  # Spines, each over an equal share of the branches' load. The first half of
  # them, west of the load's median, hang from the first root and the rest
  # from the second, so that both roots carry equal loads.
  set top_loads $branch_loads
  set root_nets [lrange [concat $root_nets $root_nets] 0 1]
  set spine_roots {}
  set count [dict get $settings spines]
  if {$count > 0} {
    set top_loads {}
    set index 0
    foreach part [split_even $branch_loads $count] {
      lassign [group_centre $part] x y
      lappend top_loads [add_driver ${prefix}_spine_[incr ::tree_cells] \
                           [dict get $settings spine] $x $y $part]
      lappend spine_roots [lindex $root_nets [expr {$index < $count / 2 ? 0 : 1}]]
      incr index
    }
  }
  foreach load $top_loads net $spine_roots {
    if {$net eq ""} {
      set net [lindex $root_nets 0]
    }
    [lindex $load 0] connect $net
  }
  return [list [expr {$count > 0 ? [llength $top_loads] : 0}] [llength $branch_loads] \
            [llength $gate_pins] $leaf_count [llength $flop_loads]]
}

proc report_register_tree {name counts} {
  lassign $counts spines branches gates leaves registers
  puts "Register tree $name: $spines spines, $branches branches, $gates gates,\
        $leaves leaves of $registers registers without a gate"
}

report_register_tree clk_core [build_register_tree [list $local_net $local_east_net] clk_core \
                                  $register_tree $gate_sizes]

# The output clock's tree hangs from the clock mux, which drives one or two
# branch buffers beside it
set clock_mux [$block findInst u_clock_div.u_clock_mux.u_mux]
set mux_net [[$clock_mux findITerm Y] getNet]
set output_tree [dict replace $register_tree branch_load 90.0 spines 0]
report_register_tree clk_out [build_register_tree $mux_net clk_out $output_tree $gate_sizes]

detailed_placement
global_connect

# Branches, gates and leaves with light loads switch sooner than the rest.
# Each branch therefore takes the size whose delay, on estimated wires at SS,
# comes nearest to that of three in four branches at their largest size, and
# each gate and leaf the same against the gates. The wires below the spines
# are of minimum width, so the estimate holds for them.
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene ss -digits 2 $pin]
  if {[regexp {\(\S+ \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
    return $late
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

set balance_share 0.75
proc balance_sizes {insts masters input output {target ""}} {
  set delays [dict create]
  foreach master $masters {
    foreach inst $insts {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    foreach inst $insts {
      set name [$inst getName]
      dict set delays $name $master \
        [expr {[rise_arrival [get_pins $name/$output]] - [rise_arrival [get_pins $name/$input]]}]
    }
  }
  if {$target eq ""} {
    set fastest [lsort -real [lmap {name choices} $delays {tcl::mathfunc::min {*}[dict values $choices]}]]
    set target [lindex $fastest [expr {int($::balance_share * ([llength $fastest] - 1))}]]
  }
  set counts [dict create]
  foreach inst $insts {
    set best ""
    dict for {master delay} [dict get $delays [$inst getName]] {
      if {$best eq "" || abs($delay - $target) < abs($best_delay - $target)} {
        set best $master
        set best_delay $delay
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    dict incr counts $best
  }
  return [list $target $counts]
}

set gates [dict create]
set branches {}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set driver [[driver_inst [[$inst findITerm CLK] getNet]] getName]
    dict lappend gates [expr {[string match clk_out_* $driver] ? "clk_out" : "clk_core"}] $inst
  } elseif {[regexp {^clk_core_branch_\d+_buffer$} $name]} {
    lappend branches $inst
  } elseif {[regexp {^clk_core_leaf_\d+_buffer$} $name]} {
    lappend leaves $inst
  }
}
set_propagated_clock [all_clocks]
set buffer_masters {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
lassign [balance_sizes $branches $buffer_masters A Y] target counts
puts [format "Branch sizes for %.1f ps at SS: %s" $target $counts]
set gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                  ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
lassign [balance_sizes [dict get $gates clk_core] $gate_masters CLK GCLK] target counts
puts [format "Clock gate sizes for %.1f ps at SS: %s" $target $counts]
lassign [balance_sizes $leaves $buffer_masters A Y $target] target counts
puts [format "Leaf sizes for %.1f ps at SS: %s" $target $counts]
lassign [balance_sizes [dict get $gates clk_out] $gate_masters CLK GCLK] target counts
puts [format "Output clock gate sizes for %.1f ps at SS: %s" $target $counts]
detailed_placement

# Groups whose centres fall on the SRAMs get their buffers legalized into the
# same bank-pair channel, and sign-off's static drop read 2.11% at four
# BUFx24 within 10 um of each other in channel 4. A tree buffer closer than
# 10 um in both directions to one already kept moves along y, away from mid
# height, in steps of 10 um until it stands clear.
set spread 10.0
set kept {}
set spread_moves 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^clk_(core|out)_(spine|branch|leaf)_\d+_buffer$} [$inst getName]]} {
    continue
  }
  lassign [inst_centre $inst] x y
  set step [expr {$y >= $mid_y ? $spread : -$spread}]
  for {set tries 0} {$tries < 4} {incr tries} {
    set clear 1
    foreach other $kept {
      lassign $other other_x other_y
      if {abs($x - $other_x) < $spread && abs($y - $other_y) < $spread} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    set y [expr {$y + $step}]
  }
  if {$tries > 0} {
    place_centred $inst $x $y
    incr spread_moves
  }
  lappend kept [list $x $y]
}
puts "Tree buffers moved apart: $spread_moves"
detailed_placement
global_connect
keep_clock_trees

# ----------------------------------------------------------------------------
# Wire rules
# ----------------------------------------------------------------------------

# The trunks, the partitions' branches, the local roots' nets and the
# spines' nets take 0.16 um on M6 and M7, the smallest wide width of the
# layers' width table, which cuts their resistance fivefold. The nets below
# the spines are short and keep the default rule.
create_ndr -name clock_trunk_wide -width {M6:M7 0.16} -spacing {M6:M7 0.064}

set wide_nets {}
foreach port {clk_core clk_ing0 clk_ing1 clk_ing2 clk_ing3} {
  lappend wide_nets [[[$block findBTerm $port] getNet] getName]
}
foreach name $trunk_cells {
  lappend wide_nets ${name}_net
}
foreach name $wide_nets {
  assign_ndr -ndr clock_trunk_wide -net $name
}

set spine_nets {}
foreach iterm [concat [$local_net getITerms] [$local_east_net getITerms]] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_buffer $inst]} {
    lappend spine_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $spine_nets {
  assign_ndr -ndr clock_trunk_wide -net [$net getName]
}

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own on the spine net above most registers
# of its bank pair. The SRAM then sees its edge about one tree
# level (some 50 ps at SS) ahead of the registers, so its 50 ps input hold is
# met with few buffers. The SRAM's 25 fF clock pin stays off the gated
# branches.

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

# Net of the spine above a register's clock net, through leaves, gates and
# branches
proc spine_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set upper [[$driver findITerm $pin] getNet]
    if {[string match clk_core_local* [[driver_inst $upper] getName]]} {
      return $net
    }
    set net $upper
  }
  return ""
}

# The spine that clocks most registers of a bank pair. Sign-off prices the
# spines' wide rule at minimum width and reads the spines up to 50 ps apart
# at FF, so an SRAM hung from another spine than its bank pair's registers
# missed hold there.
proc bank_spine_net {bank} {
  set block [ord::get_db_block]
  set votes [dict create]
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
    set net [spine_net [$clock_pin getNet]]
    if {$net ne ""} {
      dict incr votes [$net getName]
    }
  }
  set best ""
  dict for {name count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $name
    }
  }
  return [expr {$best eq "" ? "" : [$block findNet $best]}]
}

set clock_buffer BUFx12_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_report [open $build/reports/cts_sram_branches.rpt w]
puts $sram_report [format "%-44s %s" SRAM "spine net"]
foreach entry $srams {
  lassign $entry sram old_net
  regexp {g_bank\\?\[(\d+)} [$sram getName] -> bank
  set net [bank_spine_net $bank]
  if {$net eq ""} {
    error "SRAM [$sram getName] has no register of its bank pair below a spine"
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
  puts $sram_report [format "%-44s %s" [$sram getName] [$net getName]]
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
read_constraints_on_wires

# ----------------------------------------------------------------------------
# Divider clock
# ----------------------------------------------------------------------------

# Clocked with the other clk_core sinks, the divider flop would give the
# output domain its own tree on top of clk_core's, some 250 ps (SS) late,
# and every clk_core path into the gather registers would need that much
# hold padding. The flop is moved up the clk_core tree by that gap, as far
# as the trunk.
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

# The divider flop, the cells between it and the mux, and the mux are the
# output clock's first stages, so they take LVT cells as the tree does
proc lvt_twin {inst} {
  set name [regsub {_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] _ASAP7_75t_L]
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
lvt_twin $divider
lvt_twin $clock_mux
foreach iterm [$clock_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set chain {}
  set driver [driver_inst [$iterm getNet]]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    lappend chain $driver
    set driver [driver_inst [[$driver findITerm A] getNet]]
  }
  if {$driver eq $divider} {
    foreach inst $chain {
      lvt_twin $inst
    }
  }
}

set divider_pin [$divider findITerm CLK]
set gap [expr {[mean_clock_arrival clk_out_div ss] - [mean_clock_arrival clk_core ss]}]
set net [$divider_pin getNet]
set target [expr {[net_arrival $net] - $gap}]
set levels 0
while {[is_buffer [driver_inst $net]] && [net_arrival $net] > $target} {
  set upper [buffer_input_net [driver_inst $net]]
  if {[$upper getBTerms] ne "" || ![is_buffer [driver_inst $upper]]} {
    break
  }
  set net $upper
  incr levels
}
# A buffer of its own beside the load of that net nearest to the flop keeps
# the flop's wire off the net, which may be the trunk
set divider_buffer [odb::dbInst_create $block $buffer_master divider_clkbuf]
set divider_net [odb::dbNet_create $block divider_clkbuf_net]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect $net
[$divider_buffer findITerm Y] connect $divider_net
$divider_pin connect $divider_net
lassign [$divider getLocation] divider_x divider_y
set best ""
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $divider_buffer} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set distance [expr {abs($x - $divider_x) + abs($y - $divider_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set best_location [list $x $y]
  }
}
lassign $best_location x y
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

# In shift the mux passes clk_core to the output tree. Hung near the root of
# the tree, that input gave the gather registers their edge some 150 ps (SS)
# before the core flops that they feed, and shift missed hold. The input is
# therefore taken through a line of buffers that makes up the divider's
# delay, so that both modes clock the output tree alike.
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

# The line starts beside the divider's own buffer, on the net that clocks
# the divider, so that both inputs of the mux share the way up to there.
# Sign-off prices the wide rules of the trunk and spines at minimum width,
# and a line taken from a spine read some 30 ps later at FF in shift mode
# than the flow did.
set best [[$divider_buffer findITerm A] getNet]
set best_arrival [net_arrival $best]
lassign [$divider_buffer getLocation] line_x line_y
# A BUFx12 first, then BUFx2 cells beside the mux, added one at a time while
# the edge still reaches the mux 15 ps or more before the divided one on
# estimated wires. Shift mode, which the flow's repair does not time, then
# holds into the gather registers as functional mode does.
set bypass_margin 15.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set bypass_pin_name $mux_name/[[$bypass_pin getMTerm] getName]
set net $best
set stages 0
while {1} {
  set master [expr {$stages == 0 ? $buffer_master : $delay_master}]
  set buffer [odb::dbInst_create $block $master bypass_clkbuf$stages]
  set output [odb::dbNet_create $block bypass_clkbuf${stages}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  if {$stages == 0} {
    $buffer setLocation $line_x $line_y
  } else {
    $buffer setLocation $mux_x $mux_y
  }
  $buffer setPlacementStatus PLACED
  $bypass_pin disconnect
  $bypass_pin connect $output
  estimate_parasitics -placement
  if {$stages > 0 && [pin_arrival [get_pins $bypass_pin_name] ss clk_core] > $target - $bypass_margin} {
    $bypass_pin disconnect
    $bypass_pin connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    break
  }
  set_dont_touch [get_cells bypass_clkbuf$stages]
  set net $output
  incr stages
}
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
read_constraints_on_wires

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
