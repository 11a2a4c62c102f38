# ----------------------------------------------------------------------------
# rdc_ingest_eco.toml  Sign-off configuration of the partition after the ECO
# ----------------------------------------------------------------------------

include = ["signoff/rdc_ingest.limits.toml", "signoff/rdc_ingest.common.toml"]
name    = "rdc_ingest-eco"
design  = "designs/rdc_ingest_eco.json"

# The patched RTL, synthesized anew, and the release database after the ECO
[files]
synth = "build/rdc_ingest_eco/synth.v"
def   = "build/rdc_ingest_eco/final.def"
gds   = "build/rdc_ingest_eco/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The patch of the early-end fix and the training mark replaces one gate
# (_28227_) by a new register and seven gates, and moves the D pins of the
# FIFO's 32 data_q[24] registers to a new multiplexer. The new register takes
# a leaf of the ingest clock's tree and a place in a scan chain.
[frozen]
start  = "build/rdc_ingest/final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["_28227_", "u_fifo.pend_own_q*"]
reason = "the patch of the early-end fix and the training mark removes _28227_ and adds the register u_fifo.pend_own_q on the ingest clock"

# ============================================================================
# ECO targets
# ============================================================================

# What the patch needs: its eight cells and one buffer for the 32 loads of
# the new multiplexer in, one gate out, nothing moved or resized, and the 27
# nets that the patch, the buffer, the clock leaf and the scan splice touch,
# with one neighbour that the router moved
[[goal]]
figure = "cells_added"
max    = 9

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 28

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
inc      = ["build/eco/src/rtl/common"]
files    = [
    "build/eco/src/rtl/common/rdc_clock_mux.sv",
    "build/eco/src/rtl/common/rdc_sram_256x128.sv",
    "build/eco/src/rtl/top/rdc_clock_div.sv",
    "build/eco/src/rtl/top/rdc_config.sv",
    "build/eco/src/rtl/top/rdc_window.sv",
    "build/eco/src/rtl/top/rdc_wr_xbar.sv",
    "build/eco/src/rtl/top/rdc_bitmap_rf.sv",
    "build/eco/src/rtl/top/rdc_index.sv",
    "build/eco/src/rtl/top/rdc_bank_pair.sv",
    "build/eco/src/rtl/top/rdc_gather.sv",
    "build/eco/src/rtl/top/njombe_rdc.sv",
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
