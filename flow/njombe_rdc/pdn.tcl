# ============================================================================
# pdn.tcl  Top grid from M1 to M9 with macro and block grids
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M9 straps sit under the bump columns, VDD and VSS alternating every 20 um.
# M8 and M9 are at the layers' largest width, and M8 at half the M7 pitch
# spreads the bumps' current along the strip.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 10.8 -offset 10.6
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 18.0  -pitch 40.0 -offset 9.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Blocks and SRAMs
# ----------------------------------------------------------------------------

# Partitions bring their supply pins up to M5, where the M6 straps land on them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rdc_ingest \
  -orient {R0 MY} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAM supply pins run on M4 under M5 straps of their own
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
