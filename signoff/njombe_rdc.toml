# ----------------------------------------------------------------------------
# njombe_rdc.toml  Sign-off configuration of the Njombe-RDC top level
# ----------------------------------------------------------------------------

include = "signoff/njombe_rdc.limits.toml"
design  = "design.json"

[files]
synth = "build/njombe_rdc/synth.v"
def   = "build/njombe_rdc/final.def"
gds   = "build/njombe_rdc/final.gds"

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
# Macros and hardened blocks
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "rdc_ingest"
lef  = "build/rdc_ingest/views/rdc_ingest.lef"
gds  = "build/rdc_ingest/final.gds"
lib  = { slow = "build/rdc_ingest/views/rdc_ingest_SS.lib", typical = "build/rdc_ingest/views/rdc_ingest_TT.lib", fast = "build/rdc_ingest/views/rdc_ingest_FF.lib" }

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
from   = ["rst_core_n", "rst_ing*_n"]
to     = ["u_ing*.rst_core_n", "u_ing*.rst_ing_n"]
reason = "raw resets of the partitions, synchronized inside each partition, whose own run checks those synchronizers"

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
