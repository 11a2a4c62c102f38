# ============================================================================
# handoff_timing.tcl  Constraint figures of a routed level at one corner
# ============================================================================

source scripts/load_level.tcl

set stream [open $::env(OUT) w]

# ----------------------------------------------------------------------------
# Objects that match nothing
# ----------------------------------------------------------------------------

foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    puts $stream "unmatched $line"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    puts $stream "unconstrained $name"
  }
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

puts $stream [format "slack setup %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "slack hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Clock arrivals behind the port budgets
# ----------------------------------------------------------------------------

# For each clock that the constraints hand to the sign-off command's
# at_mean_arrival, the arrival of every register that it counts is listed,
# so that one reference can be chosen for all corners. The written
# constraints name no such clock.
set source [open $::env(SDC) r]
set text [read $source]
close $source
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {set clock}]]
if {$clocks ne {} && [info procs ::clock_arrival::sinks] eq ""} {
  error "$::env(SDC) uses at_mean_arrival, but the sign-off register list is not there"
}
foreach clock $clocks {
  puts $stream "clock $clock"
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      puts $stream [format "arrival %s %s %.3f" $clock [get_full_name $pin] $time]
    }
  }
}

# Latency that the constraints give each engine's virtual clock, which is
# the mean arrival at the partition's ingest flops
if {[info procs ::ingest_arrival] ne ""} {
  foreach part {0 1 2 3} {
    puts $stream [format "engine clk_ing%d_engine %.3f %.3f" $part {*}[ingest_arrival $part]]
  }
}

close $stream
