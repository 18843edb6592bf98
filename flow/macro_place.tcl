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
proc keep_out {inst} {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set below [expr {$pins_up ? $::halo_side : $::halo_pin}]
  set above [expr {$pins_up ? $::halo_pin : $::halo_side}]
  odb::dbBlockage_create $::block \
    [expr {max([$box xMin] - [dbu $::halo_side], 0)}] [expr {max([$box yMin] - [dbu $below], 0)}] \
    [expr {[$box xMax] + [dbu $::halo_side]}] [expr {[$box yMax] + [dbu $above]}]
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

set hit_buffers [find_macros u_hbuf_s*]
set radius_tables [find_macros u_rtab_s*]
set pt_table [find_macros u_pttab*]
lassign [size_of [lindex $hit_buffers 0]] buffer_width buffer_height
lassign [size_of [lindex $radius_tables 0]] table_width table_height
lassign [size_of $pt_table] pt_width pt_height

# The leg is drawn first from the foot of row A upwards, and placed once
# the spine height is known.
set leg {}

# Row A at the foot: the pT table beside the left strip, then station 0.
# Its pins face the spine. The two hit-buffer columns stand column_gap
# apart, which leaves a vertical channel from the spine to the top of the
# leg, since the SRAMs block Metal1 to Metal4 and Metal5 runs across.
set x_m0 [expr {$pt_width + $macro_gap}]
set x_m1 [expr {$x_m0 + $buffer_width + $column_gap}]

# A side halo stays free along the notch wall for the station 2 hit pins.
set leg_width [expr {$x_m1 + $buffer_width + $halo_side}]
lappend leg [list $pt_table 0.0 0.0 R0]
lappend leg [list [lindex $hit_buffers 0] $x_m0 0.0 R0]
lappend leg [list [lindex $hit_buffers 1] $x_m1 0.0 R0]

# Rows B and C: stations 1 and 2 face each other across a logic channel,
# in the same columns. Beside the left edge a column of logic remains.
set y_b [expr {$buffer_height + $macro_gap}]
set y_c [expr {$y_b + $buffer_height + 2 * $halo_pin + $leg_channel}]
foreach {row orient} [list $y_b MX $y_c R0] station {1 2} {
  lappend leg [list [lindex $hit_buffers [expr {2 * $station}]] $x_m0 $row $orient]
  lappend leg [list [lindex $hit_buffers [expr {2 * $station + 1}]] $x_m1 $row $orient]
}

# Row D: the radius tables, pins up towards the channel under the top edge.
# Station 2's table stands over the right column, clear of the channel.
set y_d [expr {$y_c + $buffer_height + $macro_gap}]
lappend leg [list [lindex $radius_tables 0] 0.0 $y_d MX]
lappend leg [list [lindex $radius_tables 1] [expr {$table_width + $macro_gap}] $y_d MX]
lappend leg [list [lindex $radius_tables 2] $x_m1 $y_d MX]
set leg_height [expr {$y_d + $table_height + $halo_pin + $top_channel}]

# ----------------------------------------------------------------------------
# Spine height
# ----------------------------------------------------------------------------

# The spine takes whatever own area the top's cells need at the target
# utilization, after the left strip and the short leg. Cells are counted as
# in flow/tile_outline.tcl, with the top's own placement growth.
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [lsort -real -index 0 [lmap box $boxes {
      expr {[lindex $box 0] <= $left && [lindex $box 2] >= $right ? [lrange $box 1 3] : [continue]}
    }]]
    set covered 0.0
    set reach ""
    foreach span $spans {
      lassign $span low - high
      if {$reach eq "" || $low > $reach} {
        set covered [expr {$covered + $high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        set covered [expr {$covered + $high - $reach}]
        set reach $high
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

set keep_outs {}
set sram_area 0.0
foreach item $leg {
  lassign $item inst x y orient
  lassign [size_of $inst] width height
  set below [expr {$orient eq "MX" ? $halo_side : $halo_pin}]
  set above [expr {$orient eq "MX" ? $halo_pin : $halo_side}]
  # Rows are cut whole, so a keep-out takes every row that it touches.
  lappend keep_outs [list [expr {max($x - $halo_side, 0.0)}] \
                          [expr {floor(($y - $below) / $row_height) * $row_height}] \
                          [expr {min($x + $width + $halo_side, $leg_width)}] \
                          [expr {ceil(($y + $height + $above) / $row_height) * $row_height}]]
  set sram_area [expr {$sram_area + $width * $height}]
}
set keep_out_area [expr {[union_area $keep_outs] - $sram_area}]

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
set placed_area [expr {($cell_area + $flops * $scan_growth_um2) * (1.0 + $repair_growth)}]
set own_area    [expr {$placed_area / $target_utilization}]
set strip_area  [expr {$strip_width * $strip_foot}]
set leg_rows    [expr {floor($leg_height / $row_height) * $row_height}]
set leg_area    [expr {$leg_width * $leg_rows - $sram_area - $keep_out_area}]
set spine_height [expr {($own_area - $strip_area - $leg_area) / $die_width}]
set spine_height [expr {max(ceil($spine_height / $row_height), $spine_rows_min) * $row_height}]

set channel [open $reports/outline.txt w]
puts $channel [format "%-28s %12.0f um2 (%d flops)" "cells without ABC buffers" $cell_area $flops]
puts $channel [format "%-28s %12.0f um2 (%.0f%%)" "with scan and repair" $placed_area [expr {100 * $repair_growth}]]
puts $channel [format "%-28s %12.0f um2 at %.0f%%" "own area" $own_area [expr {100 * $target_utilization}]]
puts $channel [format "%-28s %12.0f um2" "left strip" $strip_area]
puts $channel [format "%-28s %12.0f um2 (%.0f um2 of keep-outs)" "short leg" $leg_area $keep_out_area]
puts $channel [format "%-28s %12.2f um over %.2f um" "spine" $spine_height $die_width]
close $channel

# ----------------------------------------------------------------------------
# Leg placement
# ----------------------------------------------------------------------------

set y_a [expr {$tile_height + $spine_height}]
foreach item $leg {
  lassign $item inst x y orient
  put $inst $x [expr {$y_a + $y}] $orient
}
set die_height [expr {$y_a + $leg_height}]

foreach inst [concat $hit_buffers $radius_tables $pt_table] {
  keep_out $inst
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

# Left-edge pins stand beside the spine and the logic column of the short
# leg, where their logic is, and not beside the tile row or the radius
# tables, which block the pins' layers.
set pins_top [expr {$y_a + $y_d}]
set pin_regions [list left:[format %.2f $tile_height]-[format %.2f $pins_top] $left_pins]
set scan_port_span [list $tile_height $pins_top]

puts [format "outline: die %.2f x %.2f, short leg %.2f x %.2f, spine %.2f high" \
  $die_width $die_height $leg_width [expr {$die_height - $y_a}] $spine_height]
