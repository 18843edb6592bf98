# ----------------------------------------------------------------------------
# global_route.tcl
# Global route of the placed level and its overflow
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/place.odb
read_constraints flow/constraints/$design.sdc
source $rc_script

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is measured, not repaired, at this stage, so the router is let
# through a congested result after a bounded number of rounds.
utl::teeStringBegin
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion \
  -congestion_iterations 5 -verbose
set log [utl::teeStringEnd]

set overflow -1
regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow
if {$overflow < 0} {
  error "global_route: no overflow figure in the router's report"
}

estimate_parasitics -global_routing
set channel [open $reports/global_route.txt w]
puts $channel [format "%-18s %10d" overflow $overflow]
foreach corner {slow fast} {
  puts $channel [format "%-18s %10.3f" setup_wns_$corner [expr {[sta::worst_slack_scene $corner max] * 1e9}]]
  puts $channel [format "%-18s %10.3f" setup_tns_$corner [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]]
}
close $channel
puts "global_route: overflow $overflow"

write_stage groute
