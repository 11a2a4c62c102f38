# ----------------------------------------------------------------------------
# rdc_ingest.limits.toml  Specification limits for the ingest partition
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 22,000 cells of one partition
cells = 44000

[limits]
# Share of the 3% static drop left after the top level's 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_ing"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.050]

# ============================================================================
# Throughput
# ============================================================================

[[goal]]
figure = "bench_ingest_accept_pct"
min    = 100

# ============================================================================
# Outline
# ============================================================================

# Fixed at RTL freeze: 72.576 x 137.430 um from 57% utilization
[[goal]]
figure = "die_area_um2"
max    = 9975
