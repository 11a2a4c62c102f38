# ============================================================================
# tech.tcl  ASAP7 views, corner and design loading
# ============================================================================

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set build   $::env(BUILD)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads
file mkdir $build/reports

# Threshold flavours of the netlist
set vt_tags {R L SL}

# Hardened blocks and macros
set sram_master fakeram_256x128
if {![info exists blocks]} {
  set blocks {}
}
proc block_view {block suffix} {
  return [file dirname $::build]/$block/views/${block}$suffix
}

# ----------------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------------

proc read_libraries {} {
  global lib_dir vt_tags sram_master blocks
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
  }
  read_liberty $lib_dir/$sram_master.lib
  foreach block $blocks {
    read_liberty [block_view $block _SS.lib]
  }
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc lef_files {} {
  global platform_dir vt_tags sram_master blocks
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $platform_dir/lef/$sram_master.lef
  foreach block $blocks {
    lappend files [block_view $block .lef]
  }
  return $files
}

proc read_physical_views {} {
  foreach file [lef_files] {
    read_lef $file
  }
}

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

# The slow corner's liberty warns on output-pin timing groups
suppress_message STA 1212

proc setup_timing {} {
  global platform_dir
  read_sdc $::env(SDC_FUNC)
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
}
