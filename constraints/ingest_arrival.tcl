# ============================================================================
# ingest_arrival.tcl  Clock arrival at the partitions' ingest flops
# ============================================================================

# Rising-edge arrival of CLOCK at PIN, midway between early and late, at every
# corner of the session
proc ingest_pin_arrivals {clock pin} {
  set_propagated_clock [get_clocks $clock]
  set found {}
  foreach scene [sta::scenes] {
    if {[catch {$scene name} name]} {
      set name $scene
    }
    with_output_to_variable text [list report_arrival -scene $name -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $found]} {
    error "ingest_arrival: $clock does not reach [get_full_name $pin]"
  }
  return $found
}

# Earliest and latest over the session's corners of the mean arrival of
# clk_ingPART at partition PART's ingest flops. A flat netlist shows the
# flops. Where the partition is timed by its view, the arrival at its clock
# pin is added to its own mean insertion delay, which the view's folder holds
# for the view's corner.
proc ingest_arrival {part} {
  set clock clk_ing$part
  set views [get_libs -quiet rdc_ingest_*]
  if {![llength $views]} {
    set mean [mean_clock_arrival $clock]
    return [list $mean $mean]
  }

  set inner {}
  foreach view $views {
    set file [file rootname [get_property $view filename]]_clock.tcl
    if {![file exists $file]} {
      error "ingest_arrival: $file is missing"
    }
    source $file
    lappend inner $partition_insertion(clk_ing)
  }
  set outer [ingest_pin_arrivals $clock [get_pins u_ing$part/clk_ing]]
  list [expr {[tcl::mathfunc::min {*}$outer] + [tcl::mathfunc::min {*}$inner]}] \
       [expr {[tcl::mathfunc::max {*}$outer] + [tcl::mathfunc::max {*}$inner]}]
}
