# ----------------------------------------------------------------------------
# njombe_rdc.common.toml  Checks shared by the top's configurations
# ----------------------------------------------------------------------------

# The flat top with its four partitions is some 200,000 cells, so every tool
# gets three times the usual time
patience = 3

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/njombe_rdc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/njombe_rdc.shift.sdc"]

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ============================================================================
# Power
# ============================================================================

# Bumps on the M9 straps in two rows, at a quarter and three quarters of the
# core height, each rail every 40 um along the strip
[power]
sources.VDD = [
    ["M9",   31.36,  37.60], ["M9",   31.36, 108.47], ["M9",   71.36,  37.60], ["M9",   71.36, 108.47],
    ["M9",  111.36,  37.60], ["M9",  111.36, 108.47], ["M9",  151.36,  37.60], ["M9",  151.36, 108.47],
    ["M9",  191.36,  37.60], ["M9",  191.36, 108.47], ["M9",  231.36,  37.60], ["M9",  231.36, 108.47],
    ["M9",  271.36,  37.60], ["M9",  271.36, 108.47], ["M9",  311.36,  37.60], ["M9",  311.36, 108.47],
    ["M9",  351.36,  37.60], ["M9",  351.36, 108.47], ["M9",  391.36,  37.60], ["M9",  391.36, 108.47],
    ["M9",  431.36,  37.60], ["M9",  431.36, 108.47], ["M9",  471.36,  37.60], ["M9",  471.36, 108.47],
    ["M9",  511.36,  37.60], ["M9",  511.36, 108.47], ["M9",  551.36,  37.60], ["M9",  551.36, 108.47],
    ["M9",  591.36,  37.60], ["M9",  591.36, 108.47], ["M9",  631.36,  37.60], ["M9",  631.36, 108.47],
    ["M9",  671.36,  37.60], ["M9",  671.36, 108.47],
]
sources.VSS = [
    ["M9",   11.36,  37.60], ["M9",   11.36, 108.47], ["M9",   51.36,  37.60], ["M9",   51.36, 108.47],
    ["M9",   91.36,  37.60], ["M9",   91.36, 108.47], ["M9",  131.36,  37.60], ["M9",  131.36, 108.47],
    ["M9",  171.36,  37.60], ["M9",  171.36, 108.47], ["M9",  211.36,  37.60], ["M9",  211.36, 108.47],
    ["M9",  251.36,  37.60], ["M9",  251.36, 108.47], ["M9",  291.36,  37.60], ["M9",  291.36, 108.47],
    ["M9",  331.36,  37.60], ["M9",  331.36, 108.47], ["M9",  371.36,  37.60], ["M9",  371.36, 108.47],
    ["M9",  411.36,  37.60], ["M9",  411.36, 108.47], ["M9",  451.36,  37.60], ["M9",  451.36, 108.47],
    ["M9",  491.36,  37.60], ["M9",  491.36, 108.47], ["M9",  531.36,  37.60], ["M9",  531.36, 108.47],
    ["M9",  571.36,  37.60], ["M9",  571.36, 108.47], ["M9",  611.36,  37.60], ["M9",  611.36, 108.47],
    ["M9",  651.36,  37.60], ["M9",  651.36, 108.47], ["M9",  691.36,  37.60], ["M9",  691.36, 108.47],
]

# ============================================================================
# Port budgets
# ============================================================================

# The engines' boards drive every input through a buffer and load every
# output with some 40 um of wire and a receiver.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The ingest engines get the same share of the cycle as for their inputs
[[timing.port]]
name      = "ing*_ready"
output_ns = [0.0, 0.9]

# Shift mode keeps the functional budgets of the data ports
[[timing.port]]
name      = "ing*"
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = "gth_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stages_q"]
reason = "raw core reset, cleared synchronously into every stage of its synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_config.cfg_*"]
to     = ["u_ing*.cfg_*"]
reason = "configuration bus, taken into each partition's ingest domain behind its synchronized cfg_toggle, which the partition's own run checks"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_ing*.scan_in"]
reason = "scan inputs of the partitions' chains: idle while scan_en is low, and in shift mode one tester clock drives every clock port"

# ============================================================================
# Scan
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains, which the RTL leaves unconnected"
