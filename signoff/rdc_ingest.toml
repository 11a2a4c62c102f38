# ----------------------------------------------------------------------------
# rdc_ingest.toml  Sign-off configuration of the ingest partition
# ----------------------------------------------------------------------------

include = ["signoff/rdc_ingest.limits.toml", "signoff/rdc_ingest.common.toml"]
design  = "designs/rdc_ingest.json"

[files]
synth = "build/rdc_ingest/synth.v"
def   = "build/rdc_ingest/final.def"
gds   = "build/rdc_ingest/final.gds"

# ============================================================================
# Drop-in outline and pins
# ============================================================================

# The start holds the die area, rows, placed cells and pins of the release
# 1.3 layout, without nets or wiring. scripts/frozen_start.py wrote it once
# into signoff/start, and make frozen-start expands it into build/start.
[frozen]
start  = "build/start/rdc_ingest.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a drop-in replacement for release 1.3: die and core outline, the shapes of the 389 pins and their edge and order stay as they are"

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
inc      = ["rtl/common"]
files    = [
    "rtl/common/rdc_clock_mux.sv",
    "rtl/common/rdc_sram_256x128.sv",
    "rtl/top/rdc_clock_div.sv",
    "rtl/top/rdc_config.sv",
    "rtl/top/rdc_window.sv",
    "rtl/top/rdc_wr_xbar.sv",
    "rtl/top/rdc_bitmap_rf.sv",
    "rtl/top/rdc_index.sv",
    "rtl/top/rdc_bank_pair.sv",
    "rtl/top/rdc_gather.sv",
    "rtl/top/njombe_rdc.sv",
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
    "+test=scan"
]
