# ----------------------------------------------------------------------------
# tile_regions.tcl
# Lane regions for the tile's global placement
# ----------------------------------------------------------------------------

# Each lane gets a fence of its own, side by side along the bottom edge,
# and capture, setup, issue, select and sagitta lie between them and the
# pins on the top edge. Both lanes then take their terms from above and
# return their keys upward. Logic cells carry no unit names after flat
# synthesis, so a cell belongs to a lane when every register that its
# output reaches through logic is in that lane.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set held_registers {}

proc lane_of_name {name} {
  if {[regexp {^g_lane\\?\[(\d)\\?\]\.} $name -> lane]} {
    return $lane
  }
  return ""
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

# ----------------------------------------------------------------------------
# Cell membership
# ----------------------------------------------------------------------------

# Backward walk from each register's data input through logic cells. A
# cell reached from two units, or from a register outside the lanes,
# stays in the middle column.
array set cell_unit {}
set front {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set named [lane_of_name [$inst getName]]
  if {[is_register $inst] || [string match *lgcp* [[$inst getMaster] getName]]} {
    set cell_unit($inst) [expr {$named eq "" ? "middle" : $named}]
    if {[is_register $inst]} {
      lappend front [list [$inst findITerm D] $cell_unit($inst)]
    }
  }
}

while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item iterm owner
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[info exists cell_unit($inst)]} {
        if {[is_register $inst] || $cell_unit($inst) eq $owner || $cell_unit($inst) eq "middle"} {
          continue
        }
        set cell_unit($inst) middle
      } else {
        set cell_unit($inst) $owner
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [list $input $cell_unit($inst)]
        }
      }
    }
  }
  set front $next
}

array set lane_members {0 {} 1 {} middle {}}
array set lane_area    {0 0.0 1 0.0 middle 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set owner [expr {[info exists cell_unit($inst)] ? $cell_unit($inst) : "middle"}]
  lappend lane_members($owner) $inst
  set lane_area($owner) [expr {$lane_area($owner) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# The lanes share a band along the bottom edge, lane 0 at the left, and the
# rest of the tile lies between them and the pins on the top edge. The
# band's height follows the lanes' share of the cells' area.
set core   [$block getCoreArea]
set total  [expr {$lane_area(0) + $lane_area(1) + $lane_area(middle)}]
set height [expr {[$core yMax] - [$core yMin]}]
set row    [expr {round($row_height * $dbu)}]
set band   [expr {[$core yMin] + (round($height * ($lane_area(0) + $lane_area(1)) / $total) / $row) * $row}]
set site   [expr {round($site_width * $dbu)}]
set split  [expr {[$core xMin] + (round(([$core xMax] - [$core xMin]) * $lane_area(0) / ($lane_area(0) + $lane_area(1))) / $site) * $site}]

foreach {lane x_low x_high} [list 0 [$core xMin] $split 1 $split [$core xMax]] {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low [$core yMin] $x_high $band
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $lane_members($lane) {
    $group addInst $inst
  }
  puts [format "tile_regions: lane %d, %d cells, %.0f um2 in %.1f x %.1f um" $lane \
    [llength $lane_members($lane)] $lane_area($lane) [expr {double($x_high - $x_low) / $dbu}] \
    [expr {double($band - [$core yMin]) / $dbu}]]
}
puts [format "tile_regions: the rest, %d cells, %.0f um2" [llength $lane_members(middle)] $lane_area(middle)]
unset cell_unit lane_members lane_area
