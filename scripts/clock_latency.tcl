# ============================================================================
# clock_latency.tcl  Clock arrival at every flop of a level
# ============================================================================

source scripts/load_level.tcl

# Flops that feed a generated clock's source, as the divider does
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only -flat] {
      if {![catch {get_cells -of_objects $start} cell] && $cell ne ""} {
        lappend dividers [get_full_name $cell]
      }
    }
  }
}

# Rising-edge flops only. Macros, clock gates and the divider are no sinks
# of the tree, and lockup latches are clocked on purpose by the earlier tree.
# A netlist linked without LEF marks no macro, so the SRAM is named too.
proc is_sink {pin} {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property $cell ref_name] eq $::sram_master} {
    return 0
  }
  if {[get_full_name $cell] in $::dividers} {
    return 0
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      return 0
    }
  }
  return 1
}

# Late arrival of the rising edge, one line per clock and flop
set stream [open $::env(OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_sink $pin]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]

    # all_registers also lists the flops of a clock generated from this one,
    # which carry only the generated clock's edges
    if {$at < 0 && [regexp {\((\S+) \^\) r [0-9.]+:[0-9.]+} $text -> other]
        && [get_property [get_clocks $other] is_generated]} {
      continue
    }
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    puts $stream "$name [get_full_name $pin] $late"
  }
}
close $stream
