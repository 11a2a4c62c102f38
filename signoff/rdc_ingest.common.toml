# ----------------------------------------------------------------------------
# rdc_ingest.common.toml  Checks shared by the partition's configurations
# ----------------------------------------------------------------------------

# ============================================================================
# Bench macros
# ============================================================================

# The partition is tested inside the top's bench, whose banks are SRAMs
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_ing_n"]
to     = ["u_rs_ing.stages_q"]
reason = "raw ingest reset, cleared synchronously into every stage of its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rs_core.stages_q"]
reason = "raw core reset, cleared synchronously into every stage of its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_rs_core.stages_q[2]", "ing_rst_q"]
to     = ["u_rs_c2i.stages_q", "u_rs_i2c.stages_q"]
reason = "each domain's synchronized reset is synchronized again into the other domain, and lasts three of its own cycles"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo.vis_g_q"]
to       = ["u_fifo.u_sync_vis.stage_q"]
gated_by = ["rd_rst_q"]
reason   = "Gray-coded visible pointer of the FIFO, which moves one step per ingest cycle; the read-side reset clears the synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_ent[*].data_q", "u_fifo.g_ent[*].kind_q", "u_fifo.ent_keep_q"]
to     = ["u_out.f_data_q", "u_out.f_kind_q", "u_out.f_keep_q"]
reason = "FIFO entries are read only after the synchronized visible pointer shows them, and stay unchanged until read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_frame.ready_q"]
to     = ["u_out.u_sync_rdy.stage_q"]
reason = "ing_ready level taken into clk_core for stat_live"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_toggle"]
to     = ["u_out.u_sync_tog.stage_q"]
reason = "toggle that announces a change of the configuration bus"

[[crossing]]
scheme = "qualified"
from   = ["cfg_scale", "cfg_floor", "cfg_next_valid", "cfg_next_scale", "cfg_next_floor", "cfg_next_window"]
to     = ["u_out.act_scale", "u_out.act_floor", "u_out.nxt_valid", "u_out.nxt_scale", "u_out.nxt_floor", "u_out.nxt_window"]
reason = "configuration bus, taken two ingest cycles after the synchronized cfg_toggle changes and held for at least 16 core cycles"

[[crossing]]
scheme = "static"
from   = ["cfg_part_id"]
reason = "partition number, tied to a constant at the top"

# ============================================================================
# Scan
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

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
