# ============================================================================
# libraries.tcl  Top corner libraries with the routed partition's views
# ============================================================================

# The partition's placement rewrites its slow view from estimated wires, so
# the top reads views of its own, written from the routed partition
set block_views $build/block/views

# Corners as {name SS|TT|FF}. A view may be swapped for a run-time copy in
# the folder given.
proc read_top_libraries {corners {copies ""}} {
  global block_views
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach file [corner_libraries $corner] {
      if {[string match *rdc_ingest_$corner.lib $file]} {
        set file $block_views/rdc_ingest_$corner.lib
        if {$copies ne ""} {
          set file $copies/rdc_ingest_$corner.lib
        }
      }
      read_liberty -corner $name $file
    }
  }
}

# The engines' clock latencies are read off the partitions' clock pins when
# the constraints are read, so the constraints are read again whenever the
# wires get new parasitics
proc read_constraints_on_wires {} {
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}
