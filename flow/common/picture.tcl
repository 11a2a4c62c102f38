# ============================================================================
# picture.tcl  Layout picture of a DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails and straps hide the cells at this scale
set hidden {}
foreach control {Layers/M1 Layers/M2 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}

lassign [ord::get_die_area] x0 y0 x1 y1
set width [expr {min(4000, max(1200, int(6 * ($x1 - $x0))))}]
save_image -width $width {*}$hidden $::env(PICTURE_PNG)
