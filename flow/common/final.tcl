# ============================================================================
# final.tcl  GDS merge and hand-off views of a routed level
# ============================================================================

proc cell_gds_files {} {
  global platform_dir vt_tags
  return [lmap vt $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
}

# Streams a DEF with the cell layouts through the open layout viewer's Python
proc write_merged_gds {def gds top {extra_gds {}}} {
  global platform_dir
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  exec $python flow/common/gds_merge.py --def $def --top $top \
    --tech $platform_dir/KLayout/asap7.lyt --lef {*}[lef_files] \
    --gds {*}[cell_gds_files] {*}$extra_gds --out $gds \
    > [file rootname $gds]_gds.log 2>@1
}

# One session for each corner, so that no view takes another corner's delays
proc write_corner_views {script stage} {
  global build threads
  foreach corner {SS TT FF} {
    set ::env(VIEW_STAGE) $stage
    set ::env(VIEW_CORNER) $corner
    exec [info nameofexecutable] -exit -no_init -threads $threads $script \
      > $build/views_$corner.log 2>@1
  }
  array unset ::env VIEW_*
}
