# ----------------------------------------------------------------------------
# njombe_rdc.limits.toml  Specification limits for the Njombe-RDC top level
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 18,000 top-level cells, partitions excluded
cells = 36000

[limits]
# The 3% static drop is shared with the partitions, whose own drop adds to it
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Divided clock and its forwarded copy
[[timing.clock]]
name           = "clk_out*"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "clk_ing*"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.050]

# ============================================================================
# Port budgets
# ============================================================================

[[timing.port]]
name     = "ing*"
modes    = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name      = "gth_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ============================================================================
# Throughput and latency
# ============================================================================

[[goal]]
figure = "bench_ingest_accept_pct"
min    = 100

[[goal]]
figure = "bench_gather_rate_pct"
min    = 100

[[goal]]
figure = "bench_max_gather_latency_cycles"
max    = 6

[[goal]]
figure = "bench_window_read_pct"
max    = 50

# ============================================================================
# Outline
# ============================================================================

# Fixed at RTL freeze: 712.800 x 146.070 um from 52% flat utilization at 5:1
[[goal]]
figure = "die_area_um2"
max    = 104120
