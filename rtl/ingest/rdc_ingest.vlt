`verilator_config
// Lint waivers of the ingest partition (verilator --lint-only -Wall)
//
// rdc_pkg holds constants of the whole chip; the top-level ones are unused in
// the partition.
lint_off -rule UNUSEDPARAM -file "*/rdc_pkg.sv" -match "*SPREAD_MAX_NS*"
lint_off -rule UNUSEDPARAM -file "*/rdc_pkg.sv" -match "*TOP_CHAINS*"
// The behavioural clock gate model (tb/models) is a latch by design.
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_R.v"
