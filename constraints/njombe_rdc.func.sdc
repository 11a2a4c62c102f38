# ============================================================================
# njombe_rdc.func.sdc  Top-level constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ing0 -period 2000 [get_ports clk_ing0]
create_clock -name clk_ing1 -period 2000 [get_ports clk_ing1]
create_clock -name clk_ing2 -period 2000 [get_ports clk_ing2]
create_clock -name clk_ing3 -period 2000 [get_ports clk_ing3]

# Clocks of the four engines, as they reach the partitions' ingest flops
foreach part {0 1 2 3} {
    create_clock -name clk_ing${part}_engine -period 2000
}

set clock_mux [get_pins u_clock_div.u_clock_mux.u_mux/Y]

# Output clock, divided by two from clk_core in rdc_clock_div. It is defined
# on the output of the test bypass mux, a gate after the divider flop, so that
# clk_core stops there and the tree builder starts from a gate.
create_generated_clock -name clk_out_div -source [get_ports clk_core] -divide_by 2 $clock_mux

# Forwarded copy on the clk_out port, the reference of the gather ports
create_generated_clock -name clk_out -source $clock_mux -master_clock clk_out_div \
    -divide_by 1 [get_ports clk_out]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks {clk_ing* clk_out*}]
set_clock_uncertainty -hold   8 [all_clocks]

# ============================================================================
# Test inputs
# ============================================================================

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# The output clock comes from the divider, and the clock gates follow their
# enables
set_case_analysis 0 [get_ports test_mode]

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

# The bus leaves clk_core flops and is taken into each partition's clk_ing
# two ingest cycles after the synchronized cfg_toggle changes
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

# Raw resets of the partitions, which only their synchronizers read. The top
# bounds its own part, to the partition's pin, and the partition the 200 ps
# that remain of one period of the sampling clock (specification, section 6.1).
set_max_delay 800 -ignore_clock_latency -to $partition_core_resets
# Asynchronous reset inputs
set_false_path -hold -to $partition_core_resets
# Raw ingest resets, the top's part of one ingest period as above
set_max_delay 1800 -ignore_clock_latency -to $partition_ing_resets
# Asynchronous reset inputs
set_false_path -hold -to $partition_ing_resets

# ============================================================================
# Scan
# ============================================================================

# The chains carry data only with scan_en high, which this mode holds low,
# and chains 8 to 19 cross 450 to 650 um of the strip. Their ports are bounded
# here like other static inputs, and the shift mode times them at 10 ns.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in[*]]
# Static in this mode
set_false_path -hold -from [get_ports scan_in[*]]
# Chain outputs, bounded as above
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out[*]]
# Static in this mode
set_false_path -hold -to [get_ports scan_out[*]]
