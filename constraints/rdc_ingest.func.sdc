# ============================================================================
# rdc_ingest.func.sdc  Ingest partition constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ing  -period 2000 [get_ports clk_ing]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_ing]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_ing}]

# ============================================================================
# Test inputs
# ============================================================================

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# The clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Derates, drivers and loads
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk_ing: ingest port
# ============================================================================

set ing_inputs [get_ports {ing_valid ing_data[*] ing_last}]
set ing_clock  [at_mean_arrival clk_ing]

set_input_delay  {*}$ing_clock -max 1000 $ing_inputs
set_input_delay  {*}$ing_clock -min    0 $ing_inputs
set_output_delay {*}$ing_clock -max 1000 [get_ports ing_ready]
set_output_delay {*}$ing_clock -min    0 [get_ports ing_ready]

# ============================================================================
# clk_core: kept stream and status
# ============================================================================

set core_outputs [get_ports {kept_valid kept_kind[*] kept_data[*] kept_bin[*] stat_live}]
set core_clock   [at_mean_arrival clk_core]

set_input_delay  {*}$core_clock -max 600 [get_ports kept_ready]
set_input_delay  {*}$core_clock -min   0 [get_ports kept_ready]
set_output_delay {*}$core_clock -max 600 $core_outputs
set_output_delay {*}$core_clock -min   0 $core_outputs

# ============================================================================
# Configuration bus
# ============================================================================

set cfg_bus [get_ports {cfg_toggle cfg_scale[*] cfg_floor[*] cfg_next_*}]

# The bus is driven from clk_core and taken into clk_ing two ingest cycles
# after the synchronized cfg_toggle changes. One ingest period bounds it.
set_max_delay 2000 -ignore_clock_latency -from $cfg_bus
# Asynchronous bus, sampled only while stable
set_false_path -hold -from $cfg_bus

# The partition number is tied at the top and never changes
set_max_delay 2000 -ignore_clock_latency -from [get_ports cfg_part_id[*]]
# Static tie that never toggles
set_false_path -hold -from [get_ports cfg_part_id[*]]

# ============================================================================
# Resets
# ============================================================================

# Raw resets reach only the synchronizers of their own domain. The partition
# keeps 200 ps of each reset's budget, and the top the rest of one period of
# the clock that samples it (specification, section 6.1).
set_max_delay 200 -ignore_clock_latency -from [get_ports rst_ing_n]
# Asynchronous reset input
set_false_path -hold -from [get_ports rst_ing_n]
# Raw core reset, the partition's share as above
set_max_delay 200 -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n]

set core_reset   [get_cells u_rs_core.stages_q*]
set core_at_ing  [get_cells u_rs_c2i.stages_q*]
set ing_reset    [get_cells ing_rst_q*]
set ing_at_core  [get_cells u_rs_i2c.stages_q*]

# The synchronized core reset lasts three core cycles and is synchronized
# again into clk_ing. One core period keeps its edge within a cycle.
set_max_delay 1000 -ignore_clock_latency -from $core_reset -to $core_at_ing
# Reset synchronizer input
set_false_path -hold -from $core_reset -to $core_at_ing
# The ingest-domain reset, synchronized into clk_core
set_max_delay 1000 -ignore_clock_latency -from $ing_reset -to $ing_at_core
# Reset synchronizer input
set_false_path -hold -from $ing_reset -to $ing_at_core

# ============================================================================
# FIFO crossing
# ============================================================================

set visible_gray [get_cells u_fifo.vis_g_q*]
set visible_sync [get_cells u_fifo.u_sync_vis.stage_q*]

# The visible pointer is Gray coded and changes at most once per ingest
# cycle. One core period keeps the skew between its bits below a step.
set_max_delay 1000 -ignore_clock_latency -from $visible_gray -to $visible_sync
# Gray pointer synchronizer input
set_false_path -hold -from $visible_gray -to $visible_sync

set entries [get_cells {u_fifo.g_ent*data_q* u_fifo.g_ent*kind_q* u_fifo.ent_keep_q*}]
set fetch   [get_cells {u_out.f_data_q* u_out.f_kind_q* u_out.f_keep_q*}]

# An entry is written at least two ingest cycles before the synchronized
# pointer shows it to clk_core. One ingest period bounds the read mux.
set_max_delay 2000 -ignore_clock_latency -from $entries -to $fetch
# Entries are read only while held
set_false_path -hold -from $entries -to $fetch

# ============================================================================
# Status crossing
# ============================================================================

set ready_flop [get_cells u_frame.ready_q*]
set ready_sync [get_cells u_out.u_sync_rdy.stage_q*]

# ing_ready is a level, synchronized into clk_core for stat_live
set_max_delay 1000 -ignore_clock_latency -from $ready_flop -to $ready_sync
# Level synchronizer input
set_false_path -hold -from $ready_flop -to $ready_sync

# ============================================================================
# Scan
# ============================================================================

# The chain ports are timed on clk_core like the kept stream. With scan_en
# low the scan inputs reach no enabled check, and every chain must end on a
# clk_core flop or be gated by scan_en before its output.
set_input_delay  {*}$core_clock -max 600 [get_ports scan_in[*]]
set_input_delay  {*}$core_clock -min   0 [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max 600 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min   0 [get_ports scan_out[*]]

# The lockup latches feed only scan inputs, which this mode never selects
# because scan_en is held low. They cross from one tree to another, so they
# keep a bound like the other static inputs of this mode. The chains are
# stitched in the layout, so the netlist of synthesis has no latch yet.
if {[llength [get_cells -quiet scan_lockup*]] > 0} {
    set_max_delay 2000 -ignore_clock_latency -from [get_cells scan_lockup*]
    # Scan-only paths, off in this mode
    set_false_path -hold -from [get_cells scan_lockup*]
}
