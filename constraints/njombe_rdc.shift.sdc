# ============================================================================
# njombe_rdc.shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# Every clock port carries the 100 MHz shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ing0 -period 10000 [get_ports clk_ing0]
create_clock -name clk_ing1 -period 10000 [get_ports clk_ing1]
create_clock -name clk_ing2 -period 10000 [get_ports clk_ing2]
create_clock -name clk_ing3 -period 10000 [get_ports clk_ing3]

# Clocks of the four engines, as they reach the partitions' ingest flops
foreach part {0 1 2 3} {
    create_clock -name clk_ing${part}_engine -period 10000
}

# test_mode passes clk_core to the output domain and to the clk_out port
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 1 [get_ports clk_out]

set_clock_uncertainty -setup 50 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ============================================================================
# Test inputs
# ============================================================================

# Scan shift is on
set_case_analysis 1 [get_ports scan_en]

# The output domain runs on clk_core, and every clock gate is open
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Derates, drivers and loads
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Scan chains
# ============================================================================

set shift_clock [at_mean_arrival clk_core]

set_input_delay  {*}$shift_clock -max 2000 [get_ports scan_in[*]]
set_input_delay  {*}$shift_clock -min    0 [get_ports scan_in[*]]
set_output_delay {*}$shift_clock -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$shift_clock -min    0 [get_ports scan_out[*]]

# ============================================================================
# clk_ing0 to clk_ing3: ingest ports
# ============================================================================

# The ingest budgets count from the mean clock arrival at the partition's
# ingest flops, as the partition's own budgets do. The top has no register on
# these clocks, so each port is timed against its engine's virtual clock, which
# takes that arrival as source latency once the tree is built.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    source constraints/ingest_arrival.tcl
}

foreach part {0 1 2 3} {
    set ing_inputs [get_ports "ing${part}_valid ing${part}_data[*] ing${part}_last"]
    set ing_clock  [list -clock clk_ing${part}_engine]

    if {$tree_built} {
        lassign [ingest_arrival $part] early late
        set_clock_latency -source -early $early [get_clocks clk_ing${part}_engine]
        set_clock_latency -source -late  $late  [get_clocks clk_ing${part}_engine]
    }

    set_input_delay  {*}$ing_clock -max 900 $ing_inputs
    set_input_delay  {*}$ing_clock -min   0 $ing_inputs
    set_output_delay {*}$ing_clock -max 900 [get_ports ing${part}_ready]
    set_output_delay {*}$ing_clock -min   0 [get_ports ing${part}_ready]
}

# ============================================================================
# clk_out: gather ports
# ============================================================================

set gather_inputs  [get_ports gth_req_* -filter "direction == input"]
set gather_outputs [get_ports gth_* -filter "direction == output"]
set gather_clock   [at_mean_arrival clk_out]

set_input_delay  {*}$gather_clock -max 1000 $gather_inputs
set_input_delay  {*}$gather_clock -min    0 $gather_inputs
set_output_delay {*}$gather_clock -max 1000 $gather_outputs
set_output_delay {*}$gather_clock -min    0 $gather_outputs

# ============================================================================
# Partition configuration bus
# ============================================================================

set partition_cfg [get_pins {u_ing*/cfg_toggle u_ing*/cfg_scale* u_ing*/cfg_floor* u_ing*/cfg_next_*}]

# The bus crosses into each partition's clk_ing as in functional mode
set_max_delay 2000 -ignore_clock_latency -to $partition_cfg
# Asynchronous bus, sampled only while stable
set_false_path -hold -to $partition_cfg

# ============================================================================
# Resets
# ============================================================================

set core_reset_sync [get_cells u_core_reset_sync.stages_q*]
set partition_core_resets [get_pins u_ing*/rst_core_n]
set partition_ing_resets  [get_pins u_ing*/rst_ing_n]

# Raw core reset into the top's own synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_sync
# Asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync

# Raw resets of the partitions, the top's part as in functional mode
set_max_delay 800 -ignore_clock_latency -to $partition_core_resets
# Asynchronous reset inputs
set_false_path -hold -to $partition_core_resets
# Raw ingest resets, as above
set_max_delay 1800 -ignore_clock_latency -to $partition_ing_resets
# Asynchronous reset inputs
set_false_path -hold -to $partition_ing_resets
