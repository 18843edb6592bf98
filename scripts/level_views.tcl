# ----------------------------------------------------------------------------
# level_views.tcl
# Netlist and estimated parasitics of a level's database
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $::env(DB)
puts "level_views: read $::env(DB)"

write_verilog $::env(NETLIST)
puts "level_views: wrote $::env(NETLIST)"

# Parasitics from placement, for flat timing before the level is routed.
# OpenROAD appends the corner to the file name.
if {[info exists ::env(SPEF)]} {
  source flow/wire_rc.tcl
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "level_views: wrote placement estimates [file rootname $::env(SPEF)]_CORNER.spef for $corners"
}
