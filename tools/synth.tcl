# ============================================================================
# synth.tcl  Synthesis of one level to ASAP7 gates
# ============================================================================

set top    $::env(TOP)
set out    $::env(OUT)
set libs   $::env(LIBS)
set lefs   $::env(LEFS)
set rtl    $::env(RTL)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib $libs {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the swap to SDFH
# after the floorplan.
set_dont_use $::env(DONT_USE)

foreach lef $lefs {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A late derate 5% above the layout's leaves room for what placement and
# routing lose on the deep adders.
set_layout_estimate -figures {derate 0.05}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $top]
foreach box $::env(BLACKBOXES) {
    lappend read_options -blackbox $box
}
foreach define $::env(DEFINES) {
    lappend read_options -define $define
}
foreach folder $::env(INCLUDES) {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$rtl

# Registers keep their names and stay even where constant or equal, so the
# sign-off comparison against the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$::env(CLOCK_GATE) ne ""} {
    set_clock_gating -auto -cells $::env(CLOCK_GATE)
}

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

file mkdir $out/reports
synthesize -stages $out/stages

write_netlist $out/synth.v
write_hints $out/hints
write_register_record $out/reports/registers.txt

report_results                 > $out/reports/results.txt
report_cell_usage              > $out/reports/cells.txt
report_estimate -path_count 4  > $out/reports/estimate.txt
report_checks -path_count 20 -format end > $out/reports/ends.txt
report_checks -path_count 5    > $out/reports/paths.txt

foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [all_registers -clock $name -data_pins]
    if {[llength $ends]} {
        report_checks -path_count 3 -to $ends > $out/reports/paths_$name.txt
    }
}
report_self_check              > $out/reports/self_check.txt
