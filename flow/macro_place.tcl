# ----------------------------------------------------------------------------
# macro_place.tcl
# Tiles, SRAMs, halos and the notch of the top level
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Places a macro with its lower left corner at x y. A macro turned by MX
# keeps its outline there, and its pins move from the bottom to the top edge.
proc put {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] lx ly
  puts [format "macro %-22s %-4s at %9.2f %9.2f" [$inst getName] $orient [expr {$lx / double($::dbu)}] [expr {$ly / double($::dbu)}]]
}

# Keep-out around a macro: the pin edge gets halo_pin, the others halo_side.
# Keep-outs stop at the edge of the die that is being drawn.
proc keep_out {inst} {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set below [expr {$pins_up ? $::halo_side : $::halo_pin}]
  set above [expr {$pins_up ? $::halo_pin : $::halo_side}]
  odb::dbBlockage_create $::block \
    [expr {max([$box xMin] - [dbu $::halo_side], 0)}] [expr {max([$box yMin] - [dbu $below], 0)}] \
    [expr {min([$box xMax] + [dbu $::halo_side], [dbu $::die_width])}] \
    [expr {min([$box yMax] + [dbu $above], [dbu $::die_height])}]
}

# ----------------------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------------------

set tiles [find_macros u_tile*]
lassign [size_of [lindex $tiles 0]] tile_width tile_height

set x $strip_width
foreach tile $tiles {
  put $tile $x 0.0 R0
  set x [expr {$x + $tile_width + $channel_width}]
}
set die_width [expr {$x - $channel_width}]

# Plain channels between tiles
foreach left [lrange $tiles 0 end-1] {
  set box [$left getBBox]
  odb::dbBlockage_create $block [$box xMax] 0 [expr {[$box xMax] + [dbu $channel_width]}] [$box yMax]
}

# The left strip carries the result bus down to its pins, so only its foot
# takes cells, the output registers. Logic higher up would have to reach
# the spine through the strip alone, which the router cannot give.
odb::dbBlockage_create $block 0 [dbu [expr {$pin_margin + $strip_foot}]] [dbu $strip_width] [dbu $tile_height]

# ----------------------------------------------------------------------------
# Short leg
# ----------------------------------------------------------------------------

set hit_buffers   [find_macros u_hbuf_s*]
set radius_tables [find_macros u_rtab_s*]
set pt_table      [find_macros u_pttab*]
lassign [size_of [lindex $hit_buffers 0]] buffer_width buffer_height
lassign [size_of [lindex $radius_tables 0]] table_width table_height
lassign [size_of $pt_table] pt_width pt_height

# The leg ends over the right edge of u_tile1, so the notch corner stands at
# the channel between u_tile1 and u_tile2.
set leg_width [expr {[[[lindex $tiles 1] getBBox] xMax] / double($dbu)}]

# Columns
# The hit buffers stand in two columns, m0 at the left and m1 at the right,
# one station to a row, with the radius tables between them. A station's
# write register drives both of its buffers, so it settles halfway between
# them, next to the radius table and the interpolation that feeds it. Every
# SRAM blocks Metal1 to Metal4, so the routes from the leg down to the spine
# pass through four openings: the left column under the pT table, a gap on
# each side of the radius tables and a corridor at the notch wall, which also
# takes the station 2 hits. Logic in the gaps would fill those routes, so
# the gaps get soft blockages.
set x_m0     $left_column
set x_tables [expr {$x_m0 + $buffer_width + $column_gap}]
set x_m1     [expr {$x_tables + $table_width + $column_gap}]
set corridor [expr {$leg_width - $x_m1 - $buffer_width - $halo_side}]
if {$corridor < $corridor_min} {
  error [format "macro_place: the leg of %.2f um leaves a wall corridor of %.2f um" $leg_width $corridor]
}

# Rows
# Station 0 stands at the foot with its pins down, facing the spine, so its
# read data go straight to the broadcast. Stations 1 and 2 face each other
# across the leg's channel, station 1 turned by MX on the back of station 0.
# Each radius table stands in the row of its station and faces the same
# logic. The pT table takes the top of the left column, pins down.
set y_s1 [expr {$buffer_height + $macro_gap}]
set rows_fixed [expr {$y_s1 + 2 * $buffer_height + 2 * $halo_pin + $halo_side}]

# ----------------------------------------------------------------------------
# Leg height
# ----------------------------------------------------------------------------

# The top's own area is its core less the tiles: the left strip, the plain
# channels, the spine and the leg. The SRAMs count as the top's cells, so
# the leg is made as tall as the target utilization asks. The cells are
# counted as in flow/tile_outline.tcl, with the top's own placement growth.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[dict exists $scan_twins [$master getName]]} {
    incr flops
  }
}
set sram_area 0.0
foreach inst [concat $hit_buffers $radius_tables $pt_table] {
  lassign [size_of $inst] width height
  set sram_area [expr {$sram_area + $width * $height}]
}
set placed_area  [expr {($cell_area + $flops * $scan_growth_um2) * (1.0 + $repair_growth)}]
set own_area     [expr {($placed_area + $sram_area) / $target_utilization}]
set spine_height [expr {$spine_rows * $row_height}]
set strip_area   [expr {($strip_width + 3 * $channel_width) * ($tile_height - $pin_margin)}]
set spine_area   [expr {$die_width * $spine_height}]
set leg_height   [expr {($own_area - $strip_area - $spine_area) / $leg_width}]
set leg_height   [expr {ceil($leg_height / $row_height) * $row_height}]

# The channel between stations 1 and 2 takes what is left of the height.
set leg_logic [expr {$leg_height - $rows_fixed}]
if {$leg_logic < $leg_logic_min} {
  error [format "macro_place: the leg of %.2f um leaves a channel of %.2f um" $leg_height $leg_logic]
}

set channel [open $reports/outline.txt w]
puts $channel [format "%-28s %12.0f um2 (%d flops)" "cells without ABC buffers" $cell_area $flops]
puts $channel [format "%-28s %12.0f um2 (%.0f%%)" "with scan and repair" $placed_area [expr {100 * $repair_growth}]]
puts $channel [format "%-28s %12.0f um2" "SRAMs" $sram_area]
puts $channel [format "%-28s %12.0f um2 at %.0f%%" "own area" $own_area [expr {100 * $target_utilization}]]
puts $channel [format "%-28s %12.0f um2" "left strip and channels" $strip_area]
puts $channel [format "%-28s %12.0f um2, %.2f um high" "spine" $spine_area $spine_height]
puts $channel [format "%-28s %12.0f um2, %.2f x %.2f um" "short leg" [expr {$leg_width * $leg_height}] $leg_width $leg_height]
puts $channel [format "%-28s %12.2f um between halos" "leg channel" $leg_logic]
puts $channel [format "%-28s %12.2f um, %.2f um, %.2f um" "left column, gaps, corridor" $left_column $column_gap $corridor]
close $channel

# ----------------------------------------------------------------------------
# Leg placement
# ----------------------------------------------------------------------------

set y_a        [expr {$tile_height + $spine_height}]
set die_height [expr {$y_a + $leg_height}]
set y_s2       [expr {$y_a + $y_s1 + $buffer_height + 2 * $halo_pin + $leg_logic}]

foreach station {0 1 2} y [list $y_a [expr {$y_a + $y_s1}] $y_s2] orient {R0 MX R0} {
  put [find_macros u_hbuf_s${station}_m0*] $x_m0 $y $orient
  put [find_macros u_hbuf_s${station}_m1*] $x_m1 $y $orient
  put [find_macros u_rtab_s${station}*] $x_tables $y $orient
}
put $pt_table 0.0 [expr {$die_height - $pt_height}] R0

foreach inst [concat $hit_buffers $radius_tables $pt_table] {
  keep_out $inst
}

foreach gap_left [list [expr {$x_m0 + $buffer_width}] [expr {$x_tables + $table_width}]] {
  set soft [odb::dbBlockage_create $block [dbu [expr {$gap_left + $halo_side}]] [dbu $y_a] \
    [dbu [expr {$gap_left + $column_gap - $halo_side}]] [dbu $y_s2]]
  $soft setSoft
}

# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------

# The die is a rectangle and the core an L, so rows stop at the notch. The
# link receiver's notch also gets a placement blockage and obstructions on
# every layer, to keep the grid and the router out. A polygonal die would
# be closer to the outline, but the pin placer stops on one.
set notch_x $leg_width
set notch_y $y_a
set die_outline  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]
# The core starts two rows above the bottom edge, so that the supply vias of
# the lowest rows don't meet the result pins.
set core_outline [list 0 $pin_margin $die_width $pin_margin $die_width $notch_y \
                       $notch_x $notch_y $notch_x $die_height 0 $die_height]

odb::dbBlockage_create $block [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}

# Pins
# Left-edge pins stand beside the spine and the left column, under the pT
# table, which blocks the pins' layer. Station 2 hits enter the notch wall
# at the height of the leg's channel.
set pins_top [expr {$die_height - $pt_height - $halo_pin}]
set pin_regions [list left:[format %.2f $tile_height]-[format %.2f $pins_top] $left_pins]
set scan_port_span [list $tile_height $pins_top]
set wall_pins_y [expr {$y_a + $y_s1 + $buffer_height + $halo_pin}]

puts [format "outline: die %.2f x %.2f, short leg %.2f x %.2f, spine %.2f high, leg channel %.2f" \
  $die_width $die_height $leg_width $leg_height $spine_height $leg_logic]
