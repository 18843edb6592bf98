# ----------------------------------------------------------------------------
# eco_wires.tcl
# Buffers after weak drivers of long extracted wires
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/eco.odb
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

foreach corner $corners {
  read_spef -corner $corner $out/eco_$corner.spef
}

proc print_slack {label} {
  foreach {corner check} {slow max slow min fast min} {
    puts [format "eco_wires: %-9s %-4s %-4s worst %8.3f ns, total %9.3f ns" $label $corner $check \
      [expr {[sta::worst_slack_scene $corner $check] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner $check] * 1e9}]]
  }
}
print_slack extracted

# ----------------------------------------------------------------------------
# Nets to split
# ----------------------------------------------------------------------------

# The repair stage judges the nets that it changes without wire (EST-0027),
# so it left single-size cells (sg13g2_o21ai_1), its own sg13g2_buf_1
# fanout buffers and an unbuffered case-analysis input (test_mode, whose
# port buffer_ports skips) on extracted wires of 0.15 to 0.3 pF and more,
# with slews of 2 to 3.3 ns. Every net with a pin over split_slew_ns at
# the slow corner gets a strong buffer beside its driver, which then drives
# the wire and every load. So does a net with a pin over critical_slew_ns
# whose setup slack is under critical_slack_ns: on run T24's final
# extractions, every failing path ended in a single-size xor2, xnor2 or
# o21ai on 80 to 90 fF of wire to its register, at 1.13 to 1.2 ns of slew,
# and one such net failed after the round that had not been critical
# before it.
#
# At the top the slew rule alone split 466 nets of run P18, whose detailed
# route then did not converge (319 violations after nine passes), so a
# level may leave it out with ECO_SPLIT_SLEW_NS set above every slew, and
# split only the critical nets.
set split_slew_ns     1.0
if {[info exists ::env(ECO_SPLIT_SLEW_NS)]} {
  set split_slew_ns $::env(ECO_SPLIT_SLEW_NS)
}
set critical_slew_ns  0.5
set critical_slack_ns 0.2
set split_master      sg13g2_buf_8
puts "eco_wires: nets over $split_slew_ns ns of slew are split, and nets over $critical_slew_ns ns with under\
  $critical_slack_ns ns of setup slack"

set block [ord::get_db_block]
set split_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew <= $critical_slew_ns} {
    continue
  }
  if {$slew <= $split_slew_ns && [get_property $pin slack_max] >= $critical_slack_ns} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} {
    continue
  }
  dict set split_nets [$net getName] $net
}

# So does every net with a pin over its slew or capacitance limit, from the
# timer's own report of the violators: at the top of run P20 a nor2b_1
# drove an SRAM's write enable at 0.65 ns against the macro's 0.60 ns, and
# its setup slack was 3 ns.
proc limit_violator_nets {} {
  set nets {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 3
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco_wires: no pin $name from the report of $check violators"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
}
set limit_nets 0
foreach net [limit_violator_nets] {
  if {![dict exists $split_nets [$net getName]]} {
    incr limit_nets
  }
  dict set split_nets [$net getName] $net
}
puts "eco_wires: [dict size $split_nets] nets to split, $limit_nets of them only for a slew or capacitance limit"

# Driver of a net and its place: an output pin, or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list [[[$iterm getInst] getMaster] getName] $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# The incremental global router stops on a heap underflow (GRT-0183) with
# the clock nets' non-default rules in place.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

remove_fillers
global_route -start_incremental

# Loads of a net with their places, ordered along x
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set box [$bterm getBBox]
      lappend loads [list [$box xMin] [$box yMin] $bterm]
    }
  }
  return [lsort -integer -index 0 $loads]
}

# A net with more loads than the fanout limit gets one buffer for each group
# of neighbouring loads, so that no buffer breaks the limit.
set split_max_fanout 8
set master [[ord::get_db] findMaster $split_master]
set changed_nets [dict create]
set index 0
set split 0
dict for {name net} $split_nets {
  set driver [net_driver $net]
  if {![llength $driver] || [string match *tie* [lindex $driver 0]]} {
    puts "eco_wires: $name left, driven by [expr {[llength $driver] ? [lindex $driver 0] : {nothing}}]"
    continue
  }
  # The test input trunks are kept as built (flow/port_registers.tcl). With
  # scan_en free in the flow's constraints its trunk into u_tile1 was among
  # the critical nets in run P28, and splitting it stopped the stage.
  if {[$net isDoNotTouch]} {
    puts "eco_wires: $name left, held as built"
    continue
  }
  lassign $driver driver_master x y
  set loads  [net_loads $net]
  set groups [expr {([llength $loads] + $split_max_fanout - 1) / $split_max_fanout}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  dict set changed_nets $name $net
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set buffer [odb::dbInst_create $block $master wire_split_$index]
    set wire_net [odb::dbNet_create $block wire_split_net_$index]
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      set term [lindex $load 2]
      $term disconnect
      $term connect $wire_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $wire_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set changed_nets [$wire_net getName] $wire_net
    incr index
  }
  puts "eco_wires: $name split after $driver_master into $groups"
  incr split
}
puts "eco_wires: $split nets split, $index buffers"
print_slack split

# Hold is repaired when either corner misses its margin.
set hold_worst [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) * 1e9}]
if {$hold_worst < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  print_slack hold
}

# A diode beside each hard block pin, and each gate that a block drives,
# whose own diode the repair rounds have moved onto another net (a buffer
# put between the pin and it). The diodes' nets are routed here, ahead of
# the clock slew survey of the sign-off repair stage: added in that stage
# alone, in run P30, their routes raised the coupling of a result merge
# clock net by 37 fF and its slew from 120 to 154 ps, over the goal. A
# level without hard blocks gets none (flow/block_diodes.tcl).
source flow/block_diodes.tcl
lassign [add_block_diodes $block_diode_um 0] block_diodes block_diodes_tied block_diodes_crowded

# ----------------------------------------------------------------------------
# Legalization and incremental route
# ----------------------------------------------------------------------------

# Only new and resized cells may move.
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
set rerouted 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco_wires: [dict size $changed_nets] changed nets, $rerouted wires destroyed"

global_route -end_incremental -congestion_report_file $reports/congestion_eco_wires.rpt

utl::teeStringBegin
detailed_route -output_drc $reports/eco_wires_drc.rpt -droute_end_iter $route_end_iter -verbose 1
set log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  error "eco_wires: no violation count in the router's log"
}
set markers [lindex $counts end]

# Antenna rounds
proc antenna_nets {} {
  utl::teeStringBegin
  check_antennas -report_file $::reports/eco_wires_antennas.rpt
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    error "eco_wires: no antenna summary in the checker's report"
  }
  return $nets
}
set antennas [antenna_nets]
for {set round 1} {$antennas > 0 && $round <= $route_antenna_rounds} {incr round} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  utl::teeStringBegin
  detailed_route -output_drc $reports/eco_wires_drc_$round.rpt -droute_end_iter $route_end_iter -verbose 1
  set log [utl::teeStringEnd]
  set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
  set antennas [antenna_nets]
}

# ----------------------------------------------------------------------------
# Fill and reports
# ----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set channel [open $reports/eco_wires.txt w]
puts $channel [format "%-22s %12d" nets_split $split]
puts $channel [format "%-22s %12d" nets_rerouted $rerouted]
puts $channel [format "%-22s %12d" block_diodes $block_diodes]
puts $channel [format "%-22s %12d" router_markers $markers]
puts $channel [format "%-22s %12d" antenna_nets $antennas]
close $channel
puts "eco_wires: $split nets split, $index buffers, $rerouted nets rerouted, $markers router markers, $antennas antenna nets"

write_stage eco_wires
