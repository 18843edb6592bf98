# ----------------------------------------------------------------------------
# place.tcl
# Repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/global.odb
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Port buffers are sized to drive the spine and the tile's fanout trees.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_design_args

# Wire buffers can land over a tile, up to half its height from the nearest
# row, so the legalizer may move a cell that far.
detailed_placement -max_displacement {1200 600}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_setup -setup_margin [dict get $setup_margins place] -repair_tns 100 -skip_last_gasp -verbose
detailed_placement -max_displacement {1200 600}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained
source flow/report.tcl

write_stage place
