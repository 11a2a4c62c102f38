# ----------------------------------------------------------------------------
# njombe_rdc_eco.toml  Sign-off configuration of the top after the ECO
# ----------------------------------------------------------------------------

include  = ["signoff/njombe_rdc.limits.toml", "signoff/njombe_rdc.common.toml"]
name     = "njombe_rdc-eco"
design   = "designs/njombe_rdc_eco.json"

# The partition's views for the top. A check before routing takes those of
# the placed partition with -D partition_views=build/rdc_ingest/views.
[vars]
partition_views = "build/njombe_rdc_eco/block/views"

[files]
synth = "build/njombe_rdc/synth.v"
def   = "build/njombe_rdc_eco/final.def"
gds   = "build/njombe_rdc_eco/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "build/njombe_rdc/final.def"
keep   = ["netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "the top takes the partition after its ECO and repairs only what the partition's new views move"

# The ECO's targets at the top are no cell added, removed, resized or moved
# and no net routed again. The frozen check refuses a layout equal to its
# start, which this one is, so make eco-top-unchanged holds the top's DEF to
# the release's (signoff/pending).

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
