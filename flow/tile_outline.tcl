# ----------------------------------------------------------------------------
# tile_outline.tcl
# Square tile outline sized from the synthesized cells
# ----------------------------------------------------------------------------

# The ABC buffers are left out, since the floorplan removes them. Every flop
# grows into its scan twin, and placement repair adds repair_growth on top.
set cell_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[dict exists $scan_twins $name]} {
    incr flops
  }
}
set scan_area   [expr {$flops * $scan_growth_um2}]
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set core_area   [expr {$placed_area / $target_utilization}]

# The side is a whole number of sites across and of rows up.
set side        [expr {sqrt($core_area)}]
set core_width  [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set tile_width  [expr {$core_width + 2 * $core_inset_x}]
set tile_height [expr {$core_height + 2 * $core_inset_y}]

set die_outline  [list 0 0 $tile_width 0 $tile_width $tile_height 0 $tile_height]
set core_outline [list $core_inset_x $core_inset_y \
                       [expr {$tile_width - $core_inset_x}] $core_inset_y \
                       [expr {$tile_width - $core_inset_x}] [expr {$tile_height - $core_inset_y}] \
                       $core_inset_x [expr {$tile_height - $core_inset_y}]]

set scan_port_span [list 0.0 $tile_width]

set channel [open $reports/outline.txt w]
puts $channel [format "%-28s %12.0f um2" "cells without ABC buffers" $cell_area]
puts $channel [format "%-28s %12.0f um2 (%d flops)" "scan growth" $scan_area $flops]
puts $channel [format "%-28s %12.0f um2 (%.0f%%)" "with placement repair" $placed_area [expr {100 * $repair_growth}]]
puts $channel [format "%-28s %12.0f um2 at %.0f%%" "core" $core_area [expr {100 * $target_utilization}]]
puts $channel [format "%-28s %12.2f x %.2f um" "core square" $core_width $core_height]
puts $channel [format "%-28s %12.2f x %.2f um" "tile" $tile_width $tile_height]
close $channel
puts "tile outline: $tile_width x $tile_height um for [format %.0f $cell_area] um2 of cells and $flops flops"
