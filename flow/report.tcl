# ----------------------------------------------------------------------------
# report.tcl
# Timing, area and floorplan record of a placed level
# ----------------------------------------------------------------------------

package require json::write
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set summary {}
foreach corner {slow fast} {
  dict set summary setup_wns_$corner [format %.3f [expr {[sta::worst_slack_scene $corner max] * 1e9}]]
  dict set summary setup_tns_$corner [format %.3f [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]]
  dict set summary hold_wns_$corner  [format %.3f [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}

set channel [open $reports/timing.txt w]
dict for {key value} $summary {
  puts $channel [format "%-18s %10s" $key $value]
}
close $channel

sta::redirect_file_begin $reports/setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Worst paths, and the worst path of each unit, with their logic depth in
# cells between the launching and the capturing register
proc path_line {path} {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  return [format "%8.3f %6d  %-56s %s" [get_property $path slack] [expr {max($depth - 1, 0)}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)\.[^.]*$} [regsub {/[^/]*$} $name ""] -> unit]} {
    return $unit
  }
  return "(top level)"
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set channel [open $::env(PATHS) w]
puts $channel "Worst setup paths of $design at the slow corner after placement"
puts $channel ""
puts $channel [format "%8s %6s  %-56s %s" slack depth startpoint endpoint]
foreach path [lrange $paths 0 9] {
  puts $channel [path_line $path]
}
puts $channel ""
puts $channel "Worst path of each unit, by the endpoint's unit"
puts $channel ""
puts $channel [format "%-44s %8s %6s  %s" unit slack depth startpoint]
set seen {}
foreach path $paths {
  set unit [unit_of [get_property $path endpoint]]
  if {[dict exists $seen $unit] || [get_property $path slack] >= 0} {
    continue
  }
  dict set seen $unit 1
  lassign [path_line $path] slack depth start
  puts $channel [format "%-44s %8s %6s  %s" $unit $slack $depth $start]
  if {[dict size $seen] == 10} {
    break
  }
}
close $channel

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

proc rectangle {box} {
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
               [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Rows cover the core less the notch and the macros, so their area is the
# level's own area.
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [rectangle [$row getBBox]]
  lappend rows [json::write array {*}$box]
  lassign $box x1 y1 x2 y2
  set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
}

set cell_area  0.0
set cell_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros [json::write object \
      name        [json::write string [$inst getName]] \
      master      [json::write string [$master getName]] \
      box         [json::write array {*}[rectangle [$inst getBBox]]] \
      orientation [json::write string [$inst getOrient]] \
      area_um2    $area]
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
}

# Own area: the core less the notch and the hard blocks. The SRAMs count
# as the level's cells on it, which is how the utilization target is read.
proc core_overlap {box core} {
  set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  return [expr {max($width, 0) * max($height, 0) / double($::dbu * $::dbu)}]
}
set core [$block getCoreArea]
set own_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1" && ($notch eq "" || [$box area] > [$notch area])} {
    set notch $box
  }
}
if {$notch ne ""} {
  set own_area [expr {$own_area - [core_overlap $notch $core]}]
}
set sram_area $macro_area
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    set own_area [expr {$own_area - [core_overlap [$inst getBBox] $core]}]
    set sram_area [expr {$sram_area - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
set utilization_own [expr {100.0 * ($cell_area + $sram_area) / $own_area}]

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [json::write object \
        name  [json::write string [$bterm getName]] \
        layer [json::write string [[$box getTechLayer] getName]] \
        box   [json::write array {*}[rectangle $box]]]
    }
  }
}

# Keep-outs with the cells that reach into them
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set intruders 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]
        && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      incr intruders
    }
  }
  lappend blockages [json::write object \
    box   [json::write array {*}[rectangle $box]] \
    soft  [expr {[$blockage isSoft] ? "true" : "false"}] \
    cells $intruders]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  lappend obstructions [json::write object \
    layer [json::write string [[[$obstruction getBBox] getTechLayer] getName]] \
    box   [json::write array {*}[rectangle [$obstruction getBBox]]]]
}

# Settings that the targets bear on
set settings {}
foreach name {strip_width channel_width halo_pin halo_side macro_gap place_density
              max_route_layer min_route_layer grid_pin_layer scan_max_length scan_port_edge} {
  if {[info exists $name]} {
    lappend settings $name [json::write string [set $name]]
  }
}

# Layers that carry supply wires, and those that carry signal wires later
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains as stitched
# ----------------------------------------------------------------------------

# Each chain is traced afresh from its scan input through the scan data
# pins and any repair buffers to its scan output.
set scan_masters [dict values $scan_twins]

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" && $master in $::scan_masters} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [reaches_port [[$inst findITerm X] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}

set chains {}
foreach {domain bits} $scan_chains {
  foreach bit $bits {
    set clocks {}
    set length 0
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set last ""
    while {[llength [set loads [scan_loads $net]]] == 1 && $length <= 100000} {
      set last [lindex $loads 0]
      dict set clocks [clock_source [[$last findITerm CLK] getNet]] 1
      incr length
      set net [[$last findITerm Q] getNet]
    }
    set branches [llength [scan_loads $net]]

    # A synchronizer's first stage feeds only the data pin of its second.
    set ends_on_pair 0
    if {$last ne ""} {
      set data_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $data_loads] == 1 && [[[lindex $data_loads 0] getMTerm] getName] eq "D"} {
        set ends_on_pair 1
      }
    }
    lappend chains [json::write object \
      scan_in      [json::write string "scan_in\[$bit\]"] \
      domain       [json::write string $domain] \
      clocks       [json::write array {*}[lmap clock [dict keys $clocks] {json::write string $clock}]] \
      flops        $length \
      branches     $branches \
      reaches_out  [reaches_port $net "scan_out\[$bit\]"] \
      ends_on_pair $ends_on_pair \
      ends_on_input [expr {$last ne "" && [loads_input_port [$last getName]]}]]
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set channel [open $::env(TARGETS) w]
set utilization [expr {100.0 * $cell_area / $row_area}]
puts $channel [json::write object \
  design          [json::write string $design] \
  die             [json::write array {*}[rectangle [$block getDieArea]]] \
  core            [json::write array {*}[rectangle [$block getCoreArea]]] \
  row_area_um2    $row_area \
  rows            [json::write array {*}$rows] \
  cell_area_um2   $cell_area \
  cells           $cell_count \
  macro_area_um2  $macro_area \
  utilization_rows_pct $utilization \
  own_area_um2    $own_area \
  utilization_own_pct $utilization_own \
  macros          [json::write array {*}$macros] \
  blockages       [json::write array {*}$blockages] \
  obstructions    [json::write array {*}$obstructions] \
  settings        [json::write object {*}$settings] \
  pins            [json::write array {*}$pins] \
  signal_layers   [json::write array [json::write string $min_route_layer] [json::write string $max_route_layer]] \
  supply_layers   [json::write array {*}[lmap layer [dict keys $supply_layers] {json::write string $layer}]] \
  scan_chains     [json::write array {*}$chains] \
  scan_flops      $scan_flops \
  timing          [json::write object {*}[concat {*}[lmap {key value} $summary {list $key $value}]]]]
close $channel

foreach {key value} $summary {
  puts [format "%-18s %10s" $key $value]
}
puts [format "%-18s %10.1f" utilization_rows_pct $utilization]
puts [format "%-18s %10.1f" utilization_own_pct $utilization_own]
