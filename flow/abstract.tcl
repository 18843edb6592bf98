# ----------------------------------------------------------------------------
# abstract.tcl
# Timing and physical views of the tile
# ----------------------------------------------------------------------------

# Runs once for each corner. With several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold
# misses at the top.
#
# SOURCE names the database. "final" gives the views that sign-off reads at
# the top, from the routed tile and its extracted wires. "cts" gives the
# early views from the tile's clock tree, with estimated wires, on which the
# top is laid out while the tile is routed: its pins and outline are fixed
# at the floorplan, and its insertion delay is known once the tree exists.

source flow/open.tcl
set source $::env(SOURCE)
read_db $out/$source.odb

set ::abstract_view 1
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set corner [lindex $corners 0]
if {$source eq "final"} {
  # Extracted wires of this corner, as sign-off extracts them
  read_spef $out/final_$corner.spef
  set views $out/abstract
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
  estimate_parasitics -placement
  set views $out/abstract_$source
}

file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The physical view blocks every routing layer of the tile over its whole
# outline, whatever the database holds yet, so that the early and the final
# views have the same outline, pins and obstructions. The obstructions are
# made in this session only.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach name [list Metal1 Metal2 Metal3 Metal4 Metal5] {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Antenna areas
  # write_abstract_lef gives no antenna values, so the top's antenna check
  # would see no gate behind the tile's inputs. They are summed here from
  # the kit's cell LEF over the cells that each pin's net reaches.
  source flow/abstract_antenna.tcl
  set cell_areas [read_antenna_areas [list $cell_lef]]
  write_antenna_areas $views/$design.lef [block_antenna_areas $cell_areas]
}
