# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree and post-tree timing repair
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/place.odb
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

repair_clock_inverters

# At the top the SRAMs and tiles get their clock after the stock tree.
if {$design eq "jizera_sme"} {
  source flow/top_clock.tcl
  detach_clock_sinks
}

# Liberty allows a fanout of 8, clock nets included, so leaf clusters hold
# at most 8 sinks and the trunk is buffered at a fixed pitch.
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -root_buf $cts_root_buffer -buf_list $cts_buffers

if {$design eq "jizera_sme"} {
  attach_sram_clocks
  build_tile_trunk
  check_clock_structure
}

# The tree builder can leave a root over the fanout limit at the tile too:
# in run T22 the root of each station's capture store drove 16 leaf
# buffers, which sign-off's fanout check failed. Such a net's loads are
# split into neighbour groups behind a buffer each, as at the top.
if {$design eq "jizera_tile"} {
  source flow/top_clock.tcl
  split_clock_fanout
  global_connect
}

estimate_parasitics -placement
detailed_placement -max_displacement {1200 600}
write_db $out/cts_tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival only once the tree
# exists, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
estimate_parasitics -placement

repair_setup -setup_margin [dict get $setup_margins cts] -repair_tns 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement -max_displacement {1200 600}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained
source flow/stage_report.tcl
stage_report cts

write_stage cts
