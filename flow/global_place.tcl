# ----------------------------------------------------------------------------
# global_place.tcl
# Global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/pdn.odb
read_constraints flow/constraints/$design.sdc
source $rc_script

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Crowding Metal2 and Metal3 slows detailed routing, so global routing and
# the routability model of the placer see less of them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
foreach layer {Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.15
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -skip_io -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
check_constrained

write_stage global
