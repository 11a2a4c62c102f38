# ----------------------------------------------------------------------------
# njombe_rdc_eco.toml  Sign-off configuration of the top after the ECO
# ----------------------------------------------------------------------------

include  = ["signoff/njombe_rdc.limits.toml", "signoff/njombe_rdc.common.toml",
            "signoff/njombe_rdc_eco.frozen.toml"]
name     = "njombe_rdc-eco"
design   = "designs/njombe_rdc_eco.json"

# The partition's views for the top. A check before routing takes those of
# the placed partition with -D partition_views=build/rdc_ingest/views.
[vars]
partition_views = "build/njombe_rdc_eco/block/views"

[files]
synth = "build/njombe_rdc_eco/synth.v"
def   = "build/njombe_rdc_eco/final.def"
gds   = "build/njombe_rdc_eco/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The patch of the K8 change removes 177 gates of the window logic and the
# record path, 136 of them for new gates that drive their nets, and adds two
# registers on clk_core. One repair buffer of the release is left without
# loads and goes. The removed cells and the new registers are listed in
# njombe_rdc_eco.frozen.toml, which scripts/frozen_except.py writes from the
# ECO's change report.
[frozen]
start  = "build/njombe_rdc/final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the patch of the K8 change removes gates of u_window and u_gather, and adds the registers u_gather.record_lost and u_gather.entry_lost with their clock leaves"

# ============================================================================
# ECO targets
# ============================================================================

# What the patch needs: its 210 cells and the buffers and hold cells that the
# repair of its nets adds, its 177 gates and one unloaded buffer out, nothing
# resized or moved, and the nets with a changed pin, those that the router
# moved and those removed with their cells
[[goal]]
figure = "cells_added"
max    = 238

[[goal]]
figure = "cells_removed"
max    = 178

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 583

# ============================================================================
# Hardened partition
# ============================================================================

# The top writes its own views of the routed partition, since the partition's
# placement rewrites the slow view in its own folder from estimated wires
[[macro]]
name = "rdc_ingest"
lef  = "$partition_views/rdc_ingest.lef"
gds  = "build/rdc_ingest_eco/final.gds"
lib  = { slow = "$partition_views/rdc_ingest_SS.lib", typical = "$partition_views/rdc_ingest_TT.lib", fast = "$partition_views/rdc_ingest_FF.lib" }

# ============================================================================
# Bound checks
# ============================================================================

# The same testbench with checks bound into every partition (the end record's
# bitmap against the cells sent) and every clock gate (the clock passes while
# scan_en is high), and the scan_en phase. The design's own bench may not
# reach inside the design, so the checks run as a second bench, which counts
# for coverage and mutants but not at a release.
[[extra_bench]]
top      = "njombe_rdc_tb"
files    = [
    "build/eco/src/tb/rdc_tb_pkg.sv",
    "build/eco/src/tb/rdc_port_checks.sv",
    "build/eco/src/tb/njombe_rdc_tb.sv"
]
plusargs = [
    "+test=workload",
    "+test=skew",
    "+test=spread",
    "+test=reset_ing",
    "+test=reset_core",
    "+test=config",
    "+test=dense",
    "+test=late_reader",
    "+test=vectors",
    "+test=ratio",
    "+test=handoff",
    "+test=reclaim",
    "+test=scan"
]
