`verilator_config
// ============================================================================
// rdc_ingest.vlt  Lint waivers of the ingest partition
// ============================================================================

// Chip-level constants unused here
lint_off -rule UNUSEDPARAM -file "*/rdc_pkg.sv" -match "*SPREAD_MAX_NS*"
lint_off -rule UNUSEDPARAM -file "*/rdc_pkg.sv" -match "*TOP_CHAINS*"

// Clock gate model is a latch
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_R.v"
