# ----------------------------------------------------------------------------
# global_route.tcl
# Global route of one level, with repair where its settings ask
# ----------------------------------------------------------------------------

source flow/open.tcl

# A level is routed from its clock tree, or from its placement for an early
# overflow figure.
set input place
if {[info exists groute_input]} {
  set input $groute_input
}
read_db $out/$input.odb
if {$input ne "place"} {
  set ::clock_tree_built 1
}
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Antenna diodes at the hard blocks
# ----------------------------------------------------------------------------

# Before the first route, so that the router joins each diode on the lowest
# metal (flow/block_diodes.tcl). A level without hard blocks gets none.
source flow/block_diodes.tcl
lassign [add_block_diodes $block_diode_um 1] block_diodes block_diodes_tied block_diodes_crowded

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The clock tree's non-default rules are taken off every net before the
# first route. The incremental router stopped on a heap underflow on a
# clock net under such a rule (GRT-0183) in the antenna round of the tile's
# run T22, as it did at the top in run P10, and the repair stage took the
# rules off for that reason already. Clock nets are then routed at the
# default width and spacing, as the repair stage kept them.
puts "global_route: non-default rule taken off [drop_nondefault_rules] nets"

# The top's overflow is only measured at this pass, so its router is let
# through a congested result after five rounds. A level that goes on to
# detailed routing gets the router's full count of rounds.
set congestion_iterations [expr {$input eq "place" ? 5 : 50}]

proc route_globally {} {
  utl::teeStringBegin
  global_route -congestion_report_file $::reports/congestion.rpt -allow_congestion \
    -congestion_iterations $::congestion_iterations -verbose
  set log [utl::teeStringEnd]
  set overflow -1
  regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow
  if {$overflow < 0} {
    error "global_route: no overflow figure in the router's report"
  }
  return $overflow
}

set overflow [route_globally]

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------

if {[info exists groute_repair] && $groute_repair} {
  # Gain-based buffering crashes the resizer once the tree is built, so the
  # routed estimate is repaired for slew, capacitance and fanout alone.
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  # remove_buffers crashes in the global router's net removal here, so
  # rebuffer chains are kept from forming instead of being removed. Buffer
  # removal is off as well: on the routed estimate it took out wire
  # repeaters that the detailed route then needed (run P27: two of the
  # repeaters of scan_in[21] into u_tile3, which left wires of 1,385 and
  # 1,534 um and a setup miss of 0.341 ns at sign-off).
  repair_timing -setup -skip_buffering -skip_buffer_removal -setup_margin [dict get $setup_margins groute] -repair_tns $groute_repair_tns -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  global_route -start_incremental
  detailed_placement -max_displacement {1200 600}
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt

  # The repaired netlist is routed afresh for the overflow figure. That
  # route can detour a weak driver's net far past its drive strength (0.19
  # pF on an sg13g2_o21ai_1 in the first global route of run T18), so its
  # slew and capacitance are repaired once more on it. The incremental
  # router may leave a few congested cells after that pass, which the
  # detailed router resolves.
  set overflow [route_globally]
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement -max_displacement {1200 600}
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_final.rpt
  set congested [regexp {GRT-011[56]} [utl::teeStringEnd]]

  # Diodes go in on that route and only reroute the nets that they join.
  # On a route that ended congested the reroute of the diodes' nets does
  # not end (run P16: 36 minutes in the router's maze stage, at the 26
  # overflowing edges of the notch corner), so the diodes are then left to
  # the antenna rounds after detailed routing.
  if {$congested} {
    puts "global_route: route congested, antenna repair left to the detailed route"
  } else {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# After an incremental pass that ended congested the router may hold no
# routes to estimate from. The figures then come from placement estimates,
# and the report says so.
set estimate global_routing
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "global_route: no routed estimate ($message), placement estimate used"
  set estimate placement
  estimate_parasitics -placement
}
set channel [open $reports/global_route.txt w]
puts $channel [format "%-18s %10d" overflow $overflow]
puts $channel [format "%-18s %10d" block_diodes $block_diodes]
puts $channel [format "%-18s %10d" block_diodes_tied $block_diodes_tied]
puts $channel [format "%-18s %10d" block_diodes_fanout $block_diodes_crowded]
puts $channel [format "%-18s %10s" estimate $estimate]
if {[info exists congested]} {
  puts $channel [format "%-18s %10d" final_congested $congested]
}
foreach corner {slow fast} {
  puts $channel [format "%-18s %10.3f" setup_wns_$corner [expr {[sta::worst_slack_scene $corner max] * 1e9}]]
  puts $channel [format "%-18s %10.3f" setup_tns_$corner [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]]
}
close $channel
puts "global_route: overflow $overflow"

if {$input ne "place"} {
  source flow/stage_report.tcl
  stage_report groute
}

write_stage groute
