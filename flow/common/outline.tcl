# ============================================================================
# outline.tcl  Strip, partition and channel dimensions
# ============================================================================

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Basis areas (um2)
# ----------------------------------------------------------------------------

# Placed standard cells with scan flops, taps and placement repair, before
# the clock tree, with fill and decap excluded
set part_cell_area 5407.3
set top_cell_area  8000.0

set sram_w     16.72
set sram_h     84.0
set sram_count 16
set sram_area  [expr {$sram_count * $sram_w * $sram_h}]

set part_util    0.57
set top_util     0.52
set strip_aspect 5.0

# ----------------------------------------------------------------------------
# Grid steps
# ----------------------------------------------------------------------------

set row_h     0.27
set site_w    0.054
set track_m45 0.048

# Common multiples of rows, sites and M4/M5 tracks
set block_step 2.16
set width_step 0.432

# ----------------------------------------------------------------------------
# Top strip
# ----------------------------------------------------------------------------

set top_core_area [expr {(4 * $part_cell_area + $top_cell_area + $sram_area) / $top_util}]
set strip_h       [snap_up [expr {sqrt($top_core_area / $strip_aspect)}] $row_h]
set strip_w       [snap_up [expr {$top_core_area / $strip_h}] $block_step]
set top_margin    2.16

# Band above the partitions for the ingest input buffers
set band_h 4.32

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

set part_margin 1.08
set part_h      [expr {$strip_h - $band_h}]
set part_core_h [expr {$part_h - 2 * $part_margin}]
set part_core_w [snap_up [expr {$part_cell_area / $part_util / $part_core_h}] $width_step]
set part_w      [expr {$part_core_w + 2 * $part_margin}]

# ----------------------------------------------------------------------------
# Regions along the strip, west to east
# ----------------------------------------------------------------------------

set entry_w         10.8
set plain_channel_w 6.48
set side_gap_w      4.32
set east_margin_w   4.32

set sram_block_w [expr {$strip_w - $entry_w - 4 * $part_w - 2 * $plain_channel_w \
                        - 2 * $side_gap_w - $east_margin_w}]
set column_w       [snap_down [expr {$sram_block_w / 8.0}] $track_m45]
set bank_channel_w [expr {$column_w - 2 * $sram_w}]

# SRAM rows sit nearer the north edge, since the gather logic in the south band is larger
set sram_y [snap_down [expr {0.6 * ($strip_h - $sram_h)}] $block_step]
