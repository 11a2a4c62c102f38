# ============================================================================
# apply_patch.tcl  Gate-level patch on a routed database
# ============================================================================

# Sourced by both levels after tech.tcl, cts.tcl, route.tcl and scan.tcl,
# with the released database read and timed.

# ----------------------------------------------------------------------------
# Database snapshots
# ----------------------------------------------------------------------------

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Logic cells that are not in a snapshot, or hold a name of it as a cell of
# another kind
proc new_cells {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
      continue
    }
    if {![dict exists $before $name]
        || [cell_kind [lindex [dict get $before $name] 0]] ne [cell_kind [[$inst getMaster] getName]]} {
      lappend names $name
    }
  }
  return $names
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Pins, the encoded wires and the kind of every net but the supplies
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    set wire [$net getWire]
    set mark {}
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire length]} {incr index} {
        lappend mark [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set states [$net getName] [list $pins $mark [$net getSigType]]
  }
  return $states
}

# Nets of a later snapshot with other pins than before, new nets included
proc changed_nets {before after} {
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      lappend names $name
    }
  }
  return $names
}

# Nets with the same pins as before and other wires, which the router moved
proc router_moved_nets {before after} {
  set names {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex $state 0]
        && [lindex [dict get $before $name] 1] ne [lindex $state 1]} {
      lappend names $name
    }
  }
  return $names
}

proc removed_nets {before after} {
  set names {}
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend names $name
    }
  }
  return $names
}

# The hand-built clock trees keep every net and pin, but for the clock pins
# of new registers on their leaves
proc check_clock_nets {before after leaves} {
  set gained [dict create]
  foreach item $leaves {
    lassign $item register net
    dict lappend gained $net $register/CLK
  }
  dict for {name state} $after {
    if {[lindex $state 2] eq "CLOCK" && ![dict exists $before $name]} {
      error "clock net $name is new"
    }
  }
  dict for {name state} $before {
    lassign $state pins mark kind
    if {$kind ne "CLOCK"} {
      continue
    }
    if {![dict exists $after $name]} {
      error "clock net $name was removed"
    }
    if {[dict exists $gained $name]} {
      set pins [lsort [concat $pins [dict get $gained $name]]]
    }
    if {[lindex [dict get $after $name] 0] ne $pins} {
      error "clock net $name has other pins than the release's and the new registers' clock pins"
    }
  }
}

# ----------------------------------------------------------------------------
# Matching the patch to the database
# ----------------------------------------------------------------------------

proc read_patch {file} {
  set stream [open $file r]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  foreach line $lines {
    if {[lindex $line 0] ni {remove add rewire} || [llength $line] != 4} {
      error "unreadable patch line: $line"
    }
  }
  return $lines
}

# Function of a master without drive and flavour. A plain flop of the
# netlist stands as its scan twin in the database.
proc cell_kind {master} {
  set kind [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master ""]
  return [string map {DFFHQN SDFH DFFLQN SDFL} $kind]
}

# Nets from a net up through buffers, the net itself first. The repair
# buffered many nets after synthesis, so a pin of the netlist's net may sit on
# such a copy.
proc buffer_sources {net} {
  set names {}
  while {$net ne "NULL"} {
    lappend names [$net getName]
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      break
    }
    set inst [[lindex $driver 1] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $names
}

# Whether two inputs of a cell may trade nets, by its Liberty function. The
# repair swapped like pins, so a net of the patch may sit on the twin pin.
proc swappable {master a b} {
  set cell [lindex [get_lib_cells */$master] 0]
  set inputs {}
  set functions {}
  foreach port [get_lib_pins -of_objects $cell] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      lappend inputs [get_property $port name]
    } elseif {$direction eq "output"} {
      set function [get_property $port function]
      if {![regexp {^[A-Za-z0-9_()!*+^ ]+$} $function]} {
        error "$master: function $function is not read here"
      }
      lappend functions [string map {* && + ||} [regsub -all {[A-Za-z_]\w*} $function {$value(&)}]]
    }
  }
  if {$a ni $inputs || $b ni $inputs || $functions eq {}} {
    return 0
  }
  for {set word 0} {$word < (1 << [llength $inputs])} {incr word} {
    set bit 0
    foreach input $inputs {
      set value($input) [expr {($word >> $bit) & 1}]
      incr bit
    }
    set straight [lmap function $functions {expr $function}]
    lassign [list $value($a) $value($b)] value($b) value($a)
    if {[lmap function $functions {expr $function}] ne $straight} {
      return 0
    }
  }
  return 1
}

# The pin of a cell that carries a net of the patch: the named pin on that
# net or a buffered copy of it, else a like pin that the repair swapped with
# it. An output must drive the net itself. Pins already taken are skipped.
proc patch_pin {inst pin net {taken {}}} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getIoType] eq "OUTPUT"} {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
      return $iterm
    }
    error "[$inst getName]/$pin does not drive $net in the database"
  }
  set master [[$inst getMaster] getName]
  set candidates [list $iterm]
  foreach other [$inst getITerms] {
    if {$other ne $iterm && [$other getIoType] eq "INPUT" && [$other getSigType] eq "SIGNAL"} {
      lappend candidates $other
    }
  }
  foreach candidate $candidates {
    if {$candidate in $taken || [$candidate getNet] eq "NULL"} {
      continue
    }
    if {$net ni [buffer_sources [$candidate getNet]]} {
      continue
    }
    if {$candidate eq $iterm || [swappable $master $pin [[$candidate getMTerm] getName]]} {
      return $candidate
    }
  }
  error "[$inst getName]/$pin is not on $net or a buffered copy of it in the database"
}

proc patch_inst {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the database does not hold"
  }
  if {[cell_kind [[$inst getMaster] getName]] ne [cell_kind $master]} {
    error "$name is a [[$inst getMaster] getName] in the database, a $master in the patch"
  }
  return $inst
}

proc find_or_make_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Nets that carry the signal of a net, behind its buffers, with the place of
# each driver, as {net x y}. A net that a port drives has no place.
proc buffered_copies {net} {
  set copies {}
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "pin"} {
      lappend copies [list $net {*}[centre [[lindex $driver 1] getInst]]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $copies
}

# A new load of a net takes the copy whose driver lies nearest, as the
# release's repair would have buffered it. Hold cells make no copies here.
proc take_nearest_copies {iterms} {
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
      lassign $copy candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
    }
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Every line is checked against the database before the first change, so a
# patch that does not match leaves the database as it was read.
proc check_patch {patch} {
  set removed [dict create]
  foreach line $patch {
    lassign $line kind name master pins
    if {$kind eq "add"} {
      continue
    }
    set inst [patch_inst $name $master]
    set taken {}
    if {$kind eq "remove"} {
      foreach {pin net} $pins {
        lappend taken [patch_pin $inst $pin $net $taken]
      }
      dict set removed $name 1
    } else {
      foreach {pin old new} $pins {
        lappend taken [patch_pin $inst $pin $old $taken]
      }
    }
  }
  foreach line $patch {
    lassign $line kind name
    if {$kind eq "add" && [[ord::get_db_block] findInst $name] ne "NULL" && ![dict exists $removed $name]} {
      error "the patch adds $name, which the database holds already"
    }
  }
}

# Removed cells as {name master centre}. The nets on their pins may be left
# without loads, and go to the sweep.
proc remove_cells {patch} {
  global loose_nets
  set removed {}
  foreach line $patch {
    lassign $line kind name master pins
    if {$kind ne "remove"} {
      continue
    }
    set inst [patch_inst $name $master]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend loose_nets [[$iterm getNet] getName]
      }
    }
    lappend removed [list $name [[$inst getMaster] getName] [centre $inst]]
    odb::dbInst_destroy $inst
  }
  return $removed
}

# Added cells as {name register}. A new register is built as its scan twin,
# with the flavour and drive that synthesis chose. Its clock pin is joined to
# the tree once it is placed, and the net that the patch gives it is kept. A
# cell that comes back under the name of a removed cell is made as NAME_eco,
# so that no name of the release changes its master or place.
proc add_cells {patch removed} {
  global register_clocks
  set block [ord::get_db_block]
  set db [ord::get_db]
  set removed_names [lmap item $removed {lindex $item 0}]
  set added {}
  foreach line $patch {
    lassign $line kind name master pins
    if {$kind ne "add"} {
      continue
    }
    if {$name in $removed_names} {
      set name ${name}_eco
    }
    set register [regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive flavour]
    if {$register} {
      set master SDF${edge}x${drive}_$flavour
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      error "$name: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "cannot create $name ($master)"
    }
    foreach {pin net_name} $pins {
      if {$register && $pin eq "CLK"} {
        dict set register_clocks $name $net_name
        continue
      }
      [$inst findITerm $pin] connect [find_or_make_net $net_name]
    }
    lappend added [list $name $register]
  }
  return $added
}

# Only the pins that change net are named. Each leaves the net or buffered
# copy that it sits on, which goes to the sweep.
proc rewire_pins {patch} {
  global loose_nets
  set rewired {}
  foreach line $patch {
    lassign $line kind name master pins
    if {$kind ne "rewire"} {
      continue
    }
    set inst [patch_inst $name $master]
    set taken {}
    foreach {pin old new} $pins {
      if {$pin in {CLK SI SE}} {
        error "$name/$pin: the patch moves a clock or scan pin"
      }
      set iterm [patch_pin $inst $pin $old $taken]
      lappend taken $iterm
      lappend loose_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [find_or_make_net $new]
    }
    take_nearest_copies $taken
    lappend rewired $name
  }
  return $rewired
}

# Buffers and hold cells of the release whose loads all left are taken out,
# back to the first cell with another load, and nets left without pins with
# them. Returns the names of the cells taken out.
proc sweep_dead_buffers {} {
  global loose_nets
  set block [ord::get_db_block]
  set swept {}
  set queue [lsort -unique $loose_nets]
  set loose_nets {}
  while {$queue ne {}} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        lappend queue [$input getName]
      }
    }
    if {[$net getITerms] eq {} && [$net getBTerms] eq {}} {
      odb::dbNet_destroy $net
    }
  }
  return $swept
}

# Every net that the patch names must end with one driver where it has loads
proc check_patched_nets {patch} {
  set block [ord::get_db_block]
  set names {}
  foreach line $patch {
    lassign $line kind name master pins
    if {$kind in {add remove}} {
      foreach {pin net} $pins {
        lappend names $net
      }
    } else {
      foreach {pin old new} $pins {
        lappend names $new
      }
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
      error "net $name has $drivers drivers and $loads loads after the patch"
    }
    if {$loads == 0} {
      puts "Patch: net $name drives nothing"
    }
  }
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Place that gives a cell the least wire, between the middle two of the edges
# of the boxes of its signal nets, each box taken over the other placed cells
# of the net. A net of many loads spans a wide box and pulls little. Within
# that range the cell goes nearest its loads, since its inputs may come from
# copies of their nets. Cells already given a target stand there. Empty where
# no net reaches a placed cell.
proc joined_centre {inst placed targets} {
  set xs {}
  set ys {}
  set load_xs {}
  set load_ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_xs {}
    set net_ys {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set name [$cell getName]
      if {$cell eq $inst || ![dict exists $placed $name]} {
        continue
      }
      if {[dict exists $targets $name]} {
        lassign [dict get $targets $name] x y
      } else {
        lassign [centre $cell] x y
      }
      lappend net_xs $x
      lappend net_ys $y
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend load_xs $x
        lappend load_ys $y
      }
    }
    if {$net_xs ne {}} {
      lappend xs [tcl::mathfunc::min {*}$net_xs] [tcl::mathfunc::max {*}$net_xs]
      lappend ys [tcl::mathfunc::min {*}$net_ys] [tcl::mathfunc::max {*}$net_ys]
    }
  }
  if {$xs eq {}} {
    return {}
  }
  set point {}
  foreach edges [list $xs $ys] loads [list $load_xs $load_ys] {
    set edges [lsort -integer $edges]
    set middle [expr {[llength $edges] / 2}]
    set low [lindex $edges $middle-1]
    set high [lindex $edges $middle]
    if {$loads eq {}} {
      lappend point [expr {($low + $high) / 2}]
    } else {
      set preferred [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
      lappend point [expr {min(max($preferred, $low), $high)}]
    }
  }
  return $point
}

# A new cell starts beside the kept cells that it joins, and cells that join
# only new cells follow those. A register behind a clock gate
# starts among that gate's registers instead, so that the gate's leaf stays
# short. The fill is taken out, and a legalization moves the new cells to
# the nearest free sites. The route fills the rows again.
proc place_new_cells {added} {
  global register_clocks
  set block [ord::get_db_block]

  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![is_fill $inst]} {
      dict set placed [$inst getName] 1
    }
  }
  set targets [dict create]
  foreach item $added {
    set name [lindex $item 0]
    if {![dict exists $register_clocks $name]} {
      continue
    }
    set clock_net [$block findNet [dict get $register_clocks $name]]
    if {$clock_net eq "NULL" || [$clock_net getBTerms] ne {}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs ne {}} {
      dict set targets $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      dict set placed $name 1
    }
  }
  set progress 1
  while {$progress} {
    set progress 0
    foreach item $added {
      set name [lindex $item 0]
      if {[dict exists $targets $name]} {
        continue
      }
      set target [joined_centre [$block findInst $name] $placed $targets]
      if {$target ne {}} {
        dict set targets $name $target
        dict set placed $name 1
        set progress 1
      }
    }
  }

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach item $added {
    set name [lindex $item 0]
    if {![dict exists $targets $name]} {
      error "$name joins no placed cell"
    }
    set inst [$block findInst $name]
    lassign [dict get $targets $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
  }
  foreach item $added {
    take_nearest_copies [[$block findInst [lindex $item 0]] getITerms]
  }
  remove_fillers
  legalize_new_cells
}

# Cells that the patch kept, with their master and place of the release, are
# locked from the patch to the end, so that neither a legalization nor a
# repair, which makes room for the cells that it sizes, moves them. A name
# that came back as another cell is new.
proc lock_kept_cells {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_fill $inst] && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc unlock_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc legalize_new_cells {} {
  detailed_placement
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Clock and scan of new registers
# ----------------------------------------------------------------------------

# Port behind a clock pin through buffers and inverters only, or empty where
# a clock gate or other logic lies on the way
proc ungated_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    set inst [$object getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc flop_distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc read_chain_order {file} {
  set stream [open $file r]
  set order {}
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
      error "unreadable chain order line: $line"
    }
    lappend order [list $chain $name]
  }
  close $stream
  return $order
}

# A register clocked by a port in the patch takes the leaf net of the nearest
# register that the port reaches without a clock gate. A register clocked by
# a gated net takes that net, which must be a clock gate's output in the
# database too. Returns {name clock_net} for each register.
proc connect_register_clocks {added} {
  global register_clocks
  set block [ord::get_db_block]
  set leaves {}
  foreach item $added {
    lassign $item name register
    if {!$register} {
      continue
    }
    set inst [$block findInst $name]
    set patch_net [dict get $register_clocks $name]
    if {[$block findBTerm $patch_net] ne "NULL"} {
      set clock_net ""
      set best 0
      foreach other [$block getInsts] {
        if {![is_scan_flop $other] || $other eq $inst} {
          continue
        }
        set distance [flop_distance $other $inst]
        if {($clock_net eq "" || $distance < $best)
            && [ungated_clock_port [$other findITerm CLK]] eq $patch_net} {
          set clock_net [[$other findITerm CLK] getNet]
          set best $distance
        }
      }
      if {$clock_net eq ""} {
        error "no register on an ungated leaf of $patch_net"
      }
    } else {
      set clock_net [$block findNet $patch_net]
      if {$clock_net eq "NULL"} {
        error "$name is clocked by $patch_net, which the database does not hold"
      }
      lassign [net_driver $clock_net] kind driver
      if {$kind ne "pin" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        error "$name is clocked by $patch_net, which no clock gate drives in the database"
      }
    }
    [$inst findITerm CLK] connect $clock_net

    # The leaf must be what the patch asked: ungated from the port, or the gate's own output
    set port [ungated_clock_port [$inst findITerm CLK]]
    if {([$block findBTerm $patch_net] ne "NULL") != ($port eq $patch_net)} {
      error "$name landed on [$clock_net getName], which does not match its clock $patch_net"
    }
    lappend leaves [list $name [$clock_net getName]]
    puts [format "Clock: %s on %s" $name [$clock_net getName]]
  }
  return $leaves
}

# A new register joins a chain between the two neighbours on its clock root
# whose link it lengthens least. The chain keeps its order otherwise, and
# names are kept as the release's report writes them, escapes and all.
# Returns the new order and {name chain before after} for each register.
proc splice_scan_chains {added order} {
  set block [ord::get_db_block]
  set inserted {}
  foreach item $added {
    lassign $item name register
    if {!$register} {
      continue
    }
    set inst [$block findInst $name]
    set root [clock_root $inst]

    set links {}
    for {set i 1} {$i < [llength $order]} {incr i} {
      lassign [lindex $order [expr {$i - 1}]] chain_a name_a
      lassign [lindex $order $i] chain_b name_b
      if {$chain_a ne $chain_b} {
        continue
      }
      set a [$block findInst $name_a]
      set b [$block findInst $name_b]
      if {$a eq "NULL" || $b eq "NULL"} {
        error "chain $chain_a names $name_a or $name_b, which the database does not hold"
      }
      set cost [expr {[flop_distance $a $inst] + [flop_distance $inst $b] - [flop_distance $a $b]}]
      lappend links [list $cost $i $a $b]
    }
    set link ""
    foreach candidate [lsort -integer -index 0 $links] {
      lassign $candidate cost i a b
      if {[clock_root $a] eq $root && [clock_root $b] eq $root} {
        set link $candidate
        break
      }
    }
    if {$link eq ""} {
      error "no scan link on $root for $name"
    }
    lassign $link cost i a b

    set si_net [[$b findITerm SI] getNet]
    [$b findITerm SI] disconnect
    [$inst findITerm SI] connect $si_net
    [$b findITerm SI] connect [output_net $block $inst]
    [$inst findITerm SE] connect [[$b findITerm SE] getNet]
    set chain [lindex $order $i 0]
    set order [linsert $order $i [list $chain $name]]
    lappend inserted [list $name $chain [$a getName] [$b getName]]
    puts [format "Scan: %s in chain %s between %s and %s" $name $chain [$a getName] [$b getName]]
  }
  return [list $order $inserted]
}

# Chain report of the release with the lengths of the chains that grew, and
# the new order beside it
proc write_chains {release_report report order} {
  set stream [open $release_report r]
  set lines [split [string trimright [read $stream]] "\n"]
  close $stream
  set counts [dict create]
  foreach item $order {
    dict incr counts [lindex $item 0]
  }
  set stream [open $report w]
  foreach line $lines {
    set columns {^(\d+)(\s+\S+\s+\S+\s+)(\d+)(\s+\d+ )(\S+)(\s+.*)$}
    if {[regexp $columns $line -> chain middle flops latches inverted trees]} {
      set flops [dict get $counts $chain]
      set line [format "%-6s %-12s %-13s %7d %8d %-9s %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
                  $flops [string trim $latches] [expr {$flops % 2 ? "yes" : "no"}] [string trim $trees]]
    } elseif {[regexp {^Scan chains, } $line]} {
      set line "Scan chains of the release, with the ECO's registers spliced in"
    } elseif {[regexp {^Flops (\d+)(,.*)$} $line -> flops rest]} {
      set line "Flops [llength $order]$rest"
    }
    puts $stream $line
  }
  close $stream
  set stream [open [file rootname $report].order w]
  puts $stream [join [lmap item $order {format "%-4d %s" {*}$item}] "\n"]
  close $stream
}

# ----------------------------------------------------------------------------
# Repair of the patched logic
# ----------------------------------------------------------------------------

# Every kept cell and every net that the patch left alone is held, so the
# repairs that follow size and buffer only new cells and patched nets. Clock
# nets stay held whatever the patch did to their pins.
proc hold_unpatched {new_cells patched_nets} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $new_cells {
    dict set free $name 1
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {![dict exists $free [$inst getName]]}]
  }
  set free [dict create]
  foreach name $patched_nets {
    dict set free $name 1
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {[$net getSigType] ne "SIGNAL" || ![dict exists $free [$net getName]]}]
  }
}

proc release_held {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Setup, then hold repair of the new cells and the patched nets alone, with
# the hold cells of the release's repair. The level's own hold settings go in
# and come out around the hold repair, as scripts. Returns the hold cells
# added.
proc repair_patched {new_cells nets setup_margin hold_margin {hold_settings {}} {hold_reset {}}} {
  hold_unpatched $new_cells $nets
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp
  set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  uplevel #0 $hold_settings
  set before [instance_names]
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  set added [added_instances $before]
  uplevel #0 $hold_reset
  set_dont_use $hold_cells
  release_held
  return $added
}

# Whether a path through the pins given misses a margin at some scene
proc patched_misses {pins setup_margin hold_margin} {
  foreach {label slack} [slack_through $pins] {
    set margin [expr {[string match *setup* $label] ? $setup_margin : $hold_margin}]
    if {$slack ne "-" && $slack < $margin} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc take_up_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Wires of the nets given are taken up and routed again, inside a session of
# incremental global routing that the caller opened. The global route may
# keep a little overflow near the new cells, which the detailed route clears,
# rather than send the nets around them to new routes. Returns the router's
# violations.
proc route_nets {names top_layer congestion_report drc_report} {
  take_up_wires $names
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  fill_rows $::vt_tags

  # A further call goes on from the wires of the last one
  set violations 1
  for {set round 0} {$round < 3 && $violations > 0} {incr round} {
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer \
      -verbose 1
    set violations [router_violations $drc_report]
  }
  return $violations
}

# ----------------------------------------------------------------------------
# Changes against the release
# ----------------------------------------------------------------------------

# Logic cells added, removed, resized and moved against the release, and the
# fill changes. Fill does not count as a change of the layout's cells.
proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {} fill 0]
  dict for {name state} $after {
    lassign $state master location
    if {![dict exists $before $name]} {
      if {[regexp {^(FILLER|DECAP)} $master]} {
        dict incr changes fill
      } else {
        dict lappend changes added $name
      }
      continue
    }
    lassign [dict get $before $name] old_master old_location
    if {[regexp {^(FILLER|DECAP)} $old_master]} {
      if {[dict get $before $name] ne $state} {
        dict incr changes fill
      }
      continue
    }
    if {[cell_kind $old_master] ne [cell_kind $master]} {
      dict lappend changes removed $name
      dict lappend changes added $name
      continue
    }
    if {$old_master ne $master} {
      dict lappend changes resized $name
    }
    if {$old_location ne $location} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      if {[regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
        dict incr changes fill
      } else {
        dict lappend changes removed $name
      }
    }
  }
  return $changes
}

# The report of the changes and the list of changed cells, one name a line,
# which the frozen check's exceptions must cover
proc write_changes {file title changes figures details} {
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream $title
  puts $stream ""
  foreach kind {added removed resized moved} {
    puts $stream [format "%-28s %8d" "cells $kind" [llength [dict get $changes $kind]]]
  }
  puts $stream [format "%-28s %8d" "fill cells changed" [dict get $changes fill]]
  foreach {label value} $figures {
    puts $stream [format "%-28s %8s" $label $value]
  }
  puts $stream ""
  foreach name [dict get $changes added] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $stream [format "added    %-40s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
                    [microns $x] [microns $y]]
  }
  foreach name [dict get $changes removed] {
    puts $stream "removed  $name"
  }
  foreach kind {resized moved} {
    foreach name [dict get $changes $kind] {
      puts $stream [format "%-8s %s" $kind $name]
    }
  }
  foreach line $details {
    puts $stream $line
  }
  close $stream

  set names {}
  foreach kind {added removed resized moved} {
    lappend names {*}[dict get $changes $kind]
  }
  set stream [open [file rootname $file]_cells.txt w]
  puts $stream [join [lsort -unique $names] "\n"]
  close $stream
}

# Boxes of the cells to mark in the pictures, in microns
proc write_marks {file names} {
  set block [ord::get_db_block]
  set stream [open $file w]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    puts $stream [format "%s %.3f %.3f %.3f %.3f" [string map {" " "_"} $name] \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc read_extraction {file} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $file
  }
}

# Worst setup and hold slack of each scene through the pins given, as
# figures of a stage report
proc slack_through {pins} {
  set figures {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -scenes [$scene name] -path_delay $side -through $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set check [dict get {max setup min hold} $side]
      lappend figures "patched_${check}_[$scene name]" [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    }
  }
  return $figures
}

# Each mode at each corner in a session of its own, on the written database
# and parasitics, as the own checks time a level. Returns rows of
# {mode corner setup hold unannotated}.
proc time_every_mode {level db spef {block_views ""}} {
  global build threads
  set rows {}
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      set out $build/timing/${mode}_$corner.txt
      file mkdir [file dirname $out]
      set ::env(DB)     $db
      set ::env(SPEFS)  $spef
      set ::env(CORNER) $corner
      set ::env(SDC)    constraints/$level.$mode.sdc
      set ::env(OUT)    $out
      set saved_build $::env(BUILD)
      set ::env(BUILD)  [file dirname $out]
      if {$block_views ne ""} {
        set ::env(BLOCK_VIEWS)    rdc_ingest
        set ::env(BLOCK_VIEW_DIR) $block_views
      }
      exec [info nameofexecutable] -exit -no_init -threads $threads scripts/level_timing.tcl \
        > [file rootname $out].log 2>@1
      set ::env(BUILD) $saved_build
      array unset ::env BLOCK_VIEW*
      foreach name {DB SPEFS CORNER SDC OUT} {
        unset ::env($name)
      }
      set stream [open $out r]
      set text [read $stream]
      close $stream
      set row [list $mode $corner]
      foreach label {setup hold unannotated} {
        lappend row [expr {[regexp -line "^$label\\s+(\\S+)" $text -> value] ? $value : "-"}]
      }
      lappend rows $row
    }
  }
  return $rows
}
