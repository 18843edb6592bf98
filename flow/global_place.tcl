# ----------------------------------------------------------------------------
# global_place.tcl
# Global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/pdn.odb
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A level may hold some registers in place while the rest is spread.
set held_registers {}
if {[info exists register_script]} {
  source $register_script
}

global_placement -skip_io -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

# Placement regions guide global placement only. Without them the repair
# buffers of later stages may go wherever their nets need them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
check_constrained

write_stage global
