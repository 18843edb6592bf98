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

# The leg ends over the right edge of u_tile1, so the notch corner stands
# over the channel between u_tile1 and u_tile2.
set leg_width [expr {[[[lindex $tiles 1] getBBox] xMax] / double($dbu)}]

# Station bays
# Both hit buffers of a station take the same write address and data, so
# they face each other across one channel, m0 below turned by MX and m1
# above, bit over bit. The bay channel holds the station's write registers
# and the read data registers of both buffers. The three bays stand side by
# side at the foot of the leg, station 2 next to the notch wall, where its
# hit pins are. The gaps between bays and the columns at both edges carry
# the read data down to the spine and the radius table reads up.
set bay_pitch   [expr {$buffer_width + $bay_gap}]
set left_column [expr {$leg_width - 3 * $buffer_width - 2 * $bay_gap - $halo_side - $wall_column}]
if {$left_column < $halo_side + $left_column_min} {
  error [format "macro_place: the leg of %.2f um leaves a left column of %.2f um" $leg_width $left_column]
}

# Top row
# The radius tables and the pT table stand against the top edge with their
# pins down, facing a band of logic over the bays. Each radius table is
# centred over its station's bay, and the pT table takes the left corner,
# over the left column and the result merge.
set row_clear [expr {$halo_side + $top_band + $halo_pin}]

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

# The bay channel takes what is left of the leg's height.
set bay_fixed   [expr {2 * $buffer_height + 2 * $halo_pin + $row_clear + $table_height}]
set bay_logic   [expr {$leg_height - $bay_fixed}]
if {$bay_logic < $bay_logic_min} {
  error [format "macro_place: the leg of %.2f um leaves bay channels of %.2f um" $leg_height $bay_logic]
}

set channel [open $reports/outline.txt w]
puts $channel [format "%-28s %12.0f um2 (%d flops)" "cells without ABC buffers" $cell_area $flops]
puts $channel [format "%-28s %12.0f um2 (%.0f%%)" "with scan and repair" $placed_area [expr {100 * $repair_growth}]]
puts $channel [format "%-28s %12.0f um2" "SRAMs" $sram_area]
puts $channel [format "%-28s %12.0f um2 at %.0f%%" "own area" $own_area [expr {100 * $target_utilization}]]
puts $channel [format "%-28s %12.0f um2" "left strip and channels" $strip_area]
puts $channel [format "%-28s %12.0f um2, %.2f um high" "spine" $spine_area $spine_height]
puts $channel [format "%-28s %12.0f um2, %.2f x %.2f um" "short leg" [expr {$leg_width * $leg_height}] $leg_width $leg_height]
puts $channel [format "%-28s %12.2f um" "left column" $left_column]
puts $channel [format "%-28s %12.2f um between halos" "bay channel" $bay_logic]
close $channel

# ----------------------------------------------------------------------------
# Leg placement
# ----------------------------------------------------------------------------

set y_a        [expr {$tile_height + $spine_height}]
set die_height [expr {$y_a + $leg_height}]
set y_m1       [expr {$y_a + $buffer_height + 2 * $halo_pin + $bay_logic}]
set y_top      [expr {$die_height - $table_height}]

set bays {}
foreach station {0 1 2} {
  set x [expr {$left_column + $station * $bay_pitch}]
  put [find_macros u_hbuf_s${station}_m0*] $x $y_a MX
  put [find_macros u_hbuf_s${station}_m1*] $x $y_m1 R0
  lappend bays $x
}

put $pt_table 0.0 $y_top R0
set reach [expr {$pt_width + $macro_gap}]
foreach table $radius_tables station {0 1 2} {
  set centre [expr {[lindex $bays $station] + $buffer_width / 2}]
  set x [expr {max($centre - $table_width / 2, $reach)}]
  set x [expr {min($x, $leg_width - $table_width)}]
  put $table $x $y_top R0
  set reach [expr {$x + $table_width + $macro_gap}]
}

foreach inst [concat $hit_buffers $radius_tables $pt_table] {
  keep_out $inst
}

# Gaps between bays
# Their rows between the side halos would draw logic into the mouths of
# the bay channels, so they are left to repair buffers by soft blockages.
foreach x [lrange $bays 1 end] {
  set gap_left  [expr {$x - $bay_gap + $halo_side}]
  set gap_right [expr {$x - $halo_side}]
  if {$gap_right > $gap_left} {
    set soft [odb::dbBlockage_create $block [dbu $gap_left] [dbu $y_a] [dbu $gap_right] [dbu [expr {$y_m1 + $buffer_height}]]]
    $soft setSoft
  }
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
# at the height of its bay channel.
set pins_top [expr {$y_top - $halo_pin}]
set pin_regions [list left:[format %.2f $tile_height]-[format %.2f $pins_top] $left_pins]
set scan_port_span [list $tile_height $pins_top]
set wall_pins_y [expr {$y_a + $buffer_height + $halo_pin}]

puts [format "outline: die %.2f x %.2f, short leg %.2f x %.2f, spine %.2f high, bay channels %.2f" \
  $die_width $die_height $leg_width $leg_height $spine_height $bay_logic]
