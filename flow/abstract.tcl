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

# Input slew limit
# write_timing_model gives each input pin one setup and one hold value,
# found with a buf_4 at the pin (the tile's constraints), and the first cell
# behind a pin is slower behind a slower edge than the view shows. In run
# P23 the shift hold gate behind u_tile3's scan_in[3] took 1.145 ns behind
# 0.51 ns of slew, which 700 um of the top's Metal3 gave it, against
# 0.695 ns in the tile's own run, and the flat timing missed setup there by
# 0.346 ns where the top's sign-off met it by 0.102 ns. Each data input of
# the view can therefore carry a max_transition of tile_input_slew_ns,
# which the top's electrical repair keeps and the top's sign-off checks.
# With 0.15 ns (run P25) the top's placement put 6,378 repair buffers
# against 5,680, its first detailed route left 102 antenna nets and took
# two further rounds, and the detailed route of its first repair round
# still held over 5,000 violations after four iterations, so the run was
# stopped. The limit is off (0) until the top can route with it.
set tile_input_slew_ns 0
proc limit_input_slew {file limit} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set limited 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    lappend result $line
    # A data input loads a cell; the supply pins and the unused inputs
    # have no capacitance, and the clock pin has its own tree
    if {[regexp {^\s*pin\("[^"]+"\)\s*\{\s*$} $line]
        && [regexp {^\s*direction : input;\s*$} [lindex $lines [expr {$index + 1}]]]
        && [regexp {^\s*capacitance : ([0-9.]+);\s*$} [lindex $lines [expr {$index + 2}]] -> load]
        && $load > 0} {
      incr index
      lappend result [lindex $lines $index]
      lappend result [format "      max_transition : %.4f;" $limit]
      incr limited
    }
  }
  if {!$limited} {
    error "abstract: no input pin found in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "abstract: max_transition $limit ns on $limited input pins of $file"
}
if {$tile_input_slew_ns > 0} {
  limit_input_slew $views/${design}_$corner.lib $tile_input_slew_ns
} else {
  puts "abstract: no slew limit on the input pins of $views/${design}_$corner.lib"
}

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
