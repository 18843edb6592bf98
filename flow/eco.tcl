# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on a routed level's extracted wires
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]

# A level may keep the repair round off its weakest buffers: the round
# judges the nets that it makes without wire, so it takes the smallest
# buffer for a net that the router then draws long.
if {[info exists eco_dont_use]} {
  set_dont_use [get_lib_cells [lmap cell $eco_dont_use {string cat */ $cell}]]
  puts "eco: repair buffers exclude $eco_dont_use"
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc print_slack {label} {
  foreach {corner check} {slow max slow min fast min} {
    puts [format "eco: %-8s %-4s %-4s worst %8.3f ns, total %9.3f ns" $label $corner $check \
      [expr {[sta::worst_slack_scene $corner $check] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner $check] * 1e9}]]
  }
}

# Extracted wires of each corner. The resizer judges a net that it changes
# without wire (EST-0027), since it refuses global-route estimates beside
# read parasitics (EST-0104).
foreach corner $corners {
  read_spef -corner $corner $out/route_$corner.spef
}
print_slack extracted
sta::redirect_file_begin $reports/eco_extracted_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Netlist and placement before repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Master and origin of each cell, and the pins on each signal net
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

# The incremental global router stopped on a heap underflow (GRT-0183) at
# the top, after it had dropped the clock nets' non-default rules to ease
# congestion (GRT-0273). The rules are taken off every net before it
# starts. The clock wires keep their routed width and spacing, which the
# default rule allows, and the repair changes no clock net.
puts "eco: non-default rule taken off [drop_nondefault_rules] nets"

# Fanout repair counts antenna diodes as loads, so it can leave a buffer that
# drives nothing but diodes far away (run P13: an sg13g2_buf_1 on 1.1 mm of
# wire to eight diodes broke the capacitance limit). Such a buffer and its
# diodes are removed, and the antenna rounds after the route put back what
# the wire still needs.
proc remove_diode_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set diodes {}
    set others 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$load getName] eq [$inst getName]} {
        continue
      }
      if {[string match *antenna* [[$load getMaster] getName]]} {
        lappend diodes $load
      } else {
        incr others
      }
    }
    if {$others == 0 && [llength $diodes]} {
      lappend removed [list $inst $net $diodes]
    }
  }
  foreach entry $removed {
    lassign $entry inst net diodes
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "eco: [llength $removed] buffers that drove only antenna diodes removed"
}

# The buffers and their diodes are taken out before the incremental router
# starts: taken out inside its session, the antenna round after the round's
# detailed route stopped on a segmentation fault in the router's diode
# placement (run P17), on an instance that no longer existed.
remove_diode_buffers

global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 20
print_slack design

# Setup is repaired to a margin of 0.1 ns. Buffers may be added but not
# removed: remove_buffers crashes in the incremental global router. On the
# routed tile of run T18, sizing alone left its worst paths on single-size
# cells (sg13g2_o21ai_1) driving 0.15 pF of wire to a far register.
repair_timing -setup -skip_buffer_removal -setup_margin 0.1 -max_buffer_percent 3 -verbose
print_slack setup

# Hold is repaired when either corner misses its margin: at the top the
# slow corner reads worse, on the input paths into registers late on the
# tree (-0.146 ns slow against -0.073 ns fast after the top's global route).
set hold_worst [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) * 1e9}]
if {$hold_worst < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  print_slack hold
}


# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

# Only new and resized cells may move. Their unchanged neighbours are locked
# for the placer and freed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Nets on a new, resized or moved cell, and nets whose pins changed
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set changed_nets $name $net
  }
}

set rerouted 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $changed_nets] changed nets, $rerouted wires destroyed"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Runs the router and returns its count of violations and its signal wire
# length at the end
proc route_in_detail {round} {
  utl::teeStringBegin
  detailed_route -output_drc $::reports/eco_drc_$round.rpt -droute_end_iter $::route_end_iter \
    -verbose 1
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  set lengths [regexp -all -inline {Total wire length = (\d+) um} $log]
  if {![llength $counts] || ![llength $lengths]} {
    error "eco: no violation count or wire length in the router's log"
  }
  return [list [lindex $counts end] [lindex $lengths end]]
}

# Count of nets that break an antenna rule, from the checker's summary
proc antenna_nets {} {
  utl::teeStringBegin
  check_antennas -report_file $::reports/eco_antennas.rpt
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    error "eco: no antenna summary in the checker's report"
  }
  return $nets
}

lassign [route_in_detail 0] markers length
set antennas [antenna_nets]

for {set round 1} {$antennas > 0 && $round <= $route_antenna_rounds} {incr round} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  lassign [route_in_detail $round] markers length
  set antennas [antenna_nets]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set added 0
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [$master getName]} {
    incr resized
  }
}

set channel [open $reports/eco.txt w]
puts $channel [format "%-22s %12d" cells_added $added]
puts $channel [format "%-22s %12d" cells_resized $resized]
puts $channel [format "%-22s %12d" nets_rerouted $rerouted]
puts $channel [format "%-22s %12d" router_markers $markers]
puts $channel [format "%-22s %12d" antenna_nets $antennas]
puts $channel [format "%-22s %12d" wire_length_um $length]
close $channel
puts "eco: $added cells added, $resized resized, $rerouted nets rerouted"
puts "eco: $markers router markers, $antennas antenna nets, $length um of signal wire"

write_stage eco
