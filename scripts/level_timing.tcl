# ============================================================================
# level_timing.tcl  Worst slack of one mode at one corner
# ============================================================================

source scripts/load_level.tcl

set out   $::env(OUT)
set sides [expr {[info exists ::env(SIDES)] ? $::env(SIDES) : "max min"}]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Tie cells and outputs that only feed their own cell (an adder's CON into
# its SN) have no wire to extract, and ports are driven from outside
proc has_wire {name} {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  if {[regexp {^TIE} [get_property $cell ref_name]]} {
    return 0
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $load]] ne [get_full_name $cell]} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[regexp {/} $name] ? [has_wire $name] : [get_ports -quiet $name] eq ""} {
    lappend missing $name
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set stream [open $out w]
puts $stream [format "%-12s %d %s" unannotated [llength $missing] [lrange $missing 0 9]]
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $stream [format "%-12s none" $check]
  } else {
    puts $stream [format "%-12s %.2f %.2f %d %d" $check $worst $total $failing [llength $ends]]
  }
}
close $stream

set report [file rootname $out].rpt
file delete $report
foreach side $sides {
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap} -digits 1 >> $report
}
