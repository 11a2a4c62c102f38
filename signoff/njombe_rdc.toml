# ----------------------------------------------------------------------------
# njombe_rdc.toml  Sign-off configuration of the Njombe-RDC top level
# ----------------------------------------------------------------------------

include  = ["signoff/njombe_rdc.limits.toml", "signoff/njombe_rdc.common.toml"]
design   = "design.json"

# The partition's views for the top. A check before routing takes those of
# the placed partition with -D partition_views=build/rdc_ingest/views.
[vars]
partition_views = "build/njombe_rdc/block/views"

[files]
synth = "build/njombe_rdc/synth.v"
def   = "build/njombe_rdc/final.def"
gds   = "build/njombe_rdc/final.gds"

# ============================================================================
# Drop-in outline and pins
# ============================================================================

# The start holds the die area, rows, placed cells and pins of the release
# 1.3 layout, without nets or wiring. scripts/frozen_start.py wrote it once
# into signoff/start, and make frozen-start expands it into build/start.
[frozen]
start  = "build/start/njombe_rdc.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a drop-in replacement for release 1.3: die and core outline, the shapes of the 1260 pins and their edge and order stay as they are"

# ============================================================================
# Hardened partition
# ============================================================================

# The top writes its own views of the routed partition, since the partition's
# placement rewrites the slow view in its own folder from estimated wires
[[macro]]
name = "rdc_ingest"
lef  = "$partition_views/rdc_ingest.lef"
gds  = "build/rdc_ingest/final.gds"
lib  = { slow = "$partition_views/rdc_ingest_SS.lib", typical = "$partition_views/rdc_ingest_TT.lib", fast = "$partition_views/rdc_ingest_FF.lib" }

# ============================================================================
# Bound checks
# ============================================================================

# The same testbench with checks bound into every partition (the end record's
# bitmap against the cells sent) and every clock gate (the clock passes while
# scan_en is high), and the scan_en phase. The design's own bench may not
# reach inside the design, so the checks run as a second bench, which counts
# for coverage and mutants but not at a release. The design's bench carries
# the sequences of the early ends, the headers without training data and the
# core resets after them inside its twelve runs, and config_pair (the
# configurations on consecutive beats of release 2.1) at the end of its config
# run; this list also runs each of them alone. The runs race, race_at_once
# (its short gate at once, without a core reset), wrap, short_pause_wide,
# reclaim_unsent and reset_after_header stand only here and in make
# bench-shipped and bench-wide: reset_after_header would take the design's
# twelve runs past the 36 s kept under the command's 40 s once config_pair is
# in them, and reclaim_unsent past the 40 s on its own.
[[extra_bench]]
top      = "njombe_rdc_tb"
files    = [
    "tb/rdc_tb_pkg.sv",
    "tb/rdc_port_checks.sv",
    "tb/njombe_rdc_tb.sv"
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
    "+test=scan",
    "+test=early_end",
    "+test=race",
    "+test=wrap",
    "+test=race_at_once",
    "+test=all_short",
    "+test=short_pause",
    "+test=short_pause_wide",
    "+test=skip_short",
    "+test=ingest_resets",
    "+test=lost_records",
    "+test=race_at_once_core",
    "+test=short_pause_core",
    "+test=all_short_core",
    "+test=skip_short_core",
    "+test=ingest_resets_core",
    "+test=lost_records_core",
    "+test=config_pair",
    "+test=reclaim_unsent",
    "+test=reset_after_header"
]

# ============================================================================
# Faults
# ============================================================================

# Each part of the rule for headers without training data, taken out in turn.
# A partition has a second gate in a window only at BITMAP_GATES = 16, so the
# second-gate flag is judged by the run at that size.
[[fault]]
patch = "tests/faults/k8_no_discard_delivery.patch"
fails = "bench"

[[fault]]
patch   = "tests/faults/k8_second_gate_flag_low.patch"
command = "make bench-wide-short_pause_wide"
says    = "window 3 never became readable"

[[fault]]
patch = "tests/faults/k8_lost_flag_low.patch"
fails = "bench"

# The three function faults of release 2.1, each put back in the repaired RTL.
# config_pair runs in the design's config run, and the other two sequences
# stand in the second bench, so their faults are judged by make bench-wide.
[[fault]]
patch = "tests/faults/r21_stamp_values.patch"
fails = "bench"

[[fault]]
patch   = "tests/faults/r21_group_after_reclaim.patch"
command = "make bench-wide-reclaim_unsent"
says    = "window 3 readable before gate 24 ended"

[[fault]]
patch   = "tests/faults/r21_gate_live.patch"
command = "make bench-wide-reset_after_header"
says    = "window 1 not readable 100 ns after its last beat"

[[fault]]
patch   = "tests/faults/r22_header_while_down.patch"
command = "make bench-wide-reset_first_gate"
says    = "window 4 not readable 100 ns after its last beat"
