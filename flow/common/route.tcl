# ============================================================================
# route.tcl  Routing layers, fill and router figures
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signal and clock layer ranges, with the platform's capacity adjustment on
# the signal layers
proc set_partition_layers {signal clock} {
  set_routing_layers -signal $signal -clock $clock
  set_global_routing_layer_adjustment $signal 0.25
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decaps and plain fillers of each threshold flavour, since a gap next to a
# cell takes a filler of that cell's implant. FILLERxp5 is the only cell of
# one site, so it is named although the repair may not use it.
proc fill_rows {flavours} {
  set masters {}
  foreach flavour $flavours {
    foreach size {10 6 4 2 1} {
      lappend masters DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $masters
  check_placement
  global_connect
}

# ----------------------------------------------------------------------------
# Router figures
# ----------------------------------------------------------------------------

# Violations in a router report, one block of lines each
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report r]
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
  }
  close $stream
  return $count
}
