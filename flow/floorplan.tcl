# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, tracks, macros, pins and scan flops
# ----------------------------------------------------------------------------

source flow/open.tcl

read_physical_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints flow/constraints/$design.sdc

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

# The outline script sizes the tile from its cells, or places the top's
# tiles and SRAMs and derives the outline from them.
source $outline_script
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $place_site
source flow/wire_rc.tcl

# Every macro is placed inside the die, on the manufacturing grid, clear of
# the others and of any obstruction on its level.
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set fenced [lmap obstruction [$block getObstructions] {$obstruction getBBox}]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {![$inst isPlaced]} {
    lappend problems "not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other [concat [lmap macro $macros {expr {$macro ne $inst ? [$macro getBBox] : [continue]}}] $fenced] {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]
        && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      lappend problems "overlapping another macro or an obstruction"
      break
    }
  }
  if {[llength $problems]} {
    puts "illegal macro [$inst getName]: [join $problems {, }]"
    incr illegal
  }
}
if {$illegal} {
  error "$illegal macros are placed illegally"
}

# The kit's track pattern misses the cell grid, so the tracks are laid on
# the site width in x and on a ninth of the row height in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Buffers from ABC come out before placement. No clock tree exists yet.
remove_buffers

set tie_lib [get_name [get_property [lindex [get_lib_cells */[lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 5.0 $tie_lib/[join $tie_low /]
repair_tie_fanout -separation 5.0 $tie_lib/[join $tie_high /]

# Rows under macros
cut_rows

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

if {$pin_script ne ""} {
  source $pin_script
}

# The scan ports of the level's own chains are spread evenly along their
# span of the edge, so that every chain starts and ends near its strip of
# the stitch.
set chain_bits [concat {*}[dict values $scan_chains]]
set die [[ord::get_db_block] getDieArea]
lassign $scan_port_span low high
foreach bit $chain_bits index [lsearch -all $chain_bits *] {
  set along [expr {$low + ($index + 0.5) / [llength $chain_bits] * ($high - $low)}]
  if {$scan_port_edge eq "top"} {
    set x [expr {round($along / 0.48) * 0.48}]
    set y [expr {[$die yMax] / 1000.0 - 0.36}]
    place_pin -pin_name "scan_in\[$bit\]" -layer $pin_layer_ver -location [list [expr {$x - 0.96}] $y] -pin_size {0.20 0.72}
    place_pin -pin_name "scan_out\[$bit\]" -layer $pin_layer_ver -location [list [expr {$x + 0.96}] $y] -pin_size {0.20 0.72}
  } else {
    set x [expr {[$die xMin] / 1000.0 + 0.36}]
    set y [expr {round($along / 0.42) * 0.42}]
    place_pin -pin_name "scan_in\[$bit\]" -layer $pin_layer_hor -location [list $x [expr {$y - 0.84}]] -pin_size {0.72 0.20}
    place_pin -pin_name "scan_out\[$bit\]" -layer $pin_layer_hor -location [list $x [expr {$y + 0.84}]] -pin_size {0.72 0.20}
  }
}

foreach {region patterns} $pin_regions {
  set_io_pin_constraint -region $region -pin_names [get_ports $patterns]
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.84 -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_replace.tcl

write_stage floorplan
