# ----------------------------------------------------------------------------
# route.tcl
# Fill, detailed route and antenna check
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/groute.odb
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Detailed routing starts only from a global route without overflow.
set channel [open $reports/global_route.txt]
set figures [read $channel]
close $channel
if {![regexp -line {^overflow\s+(\d+)} $figures -> overflow]} {
  error "route: no overflow figure in $reports/global_route.txt"
}
if {$overflow > 0} {
  error "route: the global route overflows by $overflow, so it is not routed in detail"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

proc fill_rows {} {
  filler_placement $::fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
}

fill_rows

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Runs the router and returns its count of violations and its signal wire
# length at the end
proc route_in_detail {round} {
  utl::teeStringBegin
  detailed_route -output_drc $::reports/route_drc_$round.rpt -droute_end_iter $::route_end_iter \
    -verbose 1
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  set lengths [regexp -all -inline {Total wire length = (\d+) um} $log]
  if {![llength $counts] || ![llength $lengths]} {
    error "route: no violation count or wire length in the router's log"
  }
  return [list [lindex $counts end] [lindex $lengths end]]
}

# Count of nets that break an antenna rule, from the checker's summary
proc antenna_nets {} {
  utl::teeStringBegin
  check_antennas -report_file $::reports/route_antennas.rpt
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    error "route: no antenna summary in the checker's report"
  }
  return $nets
}

lassign [route_in_detail 0] markers length
set antennas [antenna_nets]

# Nets that still break the rule get diodes, which need free sites, so the
# fill is taken out and put back around the repair.
for {set round 1} {$antennas > 0 && $round <= $route_antenna_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  fill_rows
  lassign [route_in_detail $round] markers length
  set antennas [antenna_nets]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $reports/route.txt w]
puts $channel [format "%-22s %12d" router_markers $markers]
puts $channel [format "%-22s %12d" antenna_nets $antennas]
puts $channel [format "%-22s %12d" wire_length_um $length]
close $channel
puts "route: $markers router markers, $antennas antenna nets, $length um of signal wire"

write_stage route
