# ----------------------------------------------------------------------------
# rdc_ingest.toml  Sign-off configuration of the ingest partition
# ----------------------------------------------------------------------------

include = "signoff/rdc_ingest.limits.toml"
design  = "designs/rdc_ingest.json"

[files]
synth = "build/rdc_ingest/synth.v"
def   = "build/rdc_ingest/final.def"
gds   = "build/rdc_ingest/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rdc_ingest.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_ingest.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains, which the RTL leaves unconnected"

# ============================================================================
# Port budgets
# ============================================================================

# A top-level buffer drives every input, and an output sees a top-level buffer
# and some 40 um of wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top's 0.9 ns budget of the ingest ports plus 0.1 ns of top-level wiring
[[timing.port]]
name      = "ing*"
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The top takes 0.6 ns of each core cycle for the kept stream
[[timing.port]]
name      = "kept*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "stat_live"
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.6]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
