# ----------------------------------------------------------------------------
# jizera_tile.tcl
# Flow settings of the fit tile
# ----------------------------------------------------------------------------

set design jizera_tile

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ns  7.2727
set synth_blackboxes {}

# ----------------------------------------------------------------------------
# Hard blocks
# ----------------------------------------------------------------------------

set block_masters {}
set block_lefs    {}
set block_libs    {slow {} typ {} fast {}}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set outline_script flow/tile_outline.tcl

# Tile size
# flow/tile_outline.tcl sizes the square core from the synthesized cells,
# with each flop grown into its scan twin (sg13g2_sdfrbpq_1 is 14.5 um2 over
# sg13g2_dfrbpq_1) and 21% for placement repair, as measured with the
# gain-based buffering of flow/place.tcl. The clock tree adds about 2% more
# later. With the multiplicand copies of the lanes, synthesis gives 561,300
# um2 of cells and 4,826 flops, so 764,000 um2 when placed. At 58% the core
# would be 1,148 um square and the tile 1,339,200 um2, over the outline goal
# of 1,324,000 um2, so the estimate divides by 59%, which keeps the core at
# 1,138 um square. The placed cells then fill 58.4% of the rows.
set target_utilization 0.59
set scan_growth_um2    14.515
set repair_growth      0.21
set core_inset_x       4.80
set core_inset_y       3.78

# Pins
# Every pin faces the spine on the top edge.
set pin_regions   {top:* *}
set pin_script    ""
set pin_layer_ver Metal4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal4 and Metal5 straps over the Metal1 rails. The Metal5 straps are the
# supply pins that the top joins from TopMetal1.
set grid_pin_layer Metal5
set grid_stripes {
  Metal4  2.20  50.40  12.00
  Metal5  2.20  50.40  12.00
}
set grid_connects {
  Metal1 Metal4
  Metal4 Metal5
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set max_route_layer Metal5
set place_density   0.66

# Crowding Metal2 and Metal3 slows detailed routing, so global routing and
# the routability model of the placer see less of them.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Gain-based buffering builds the reset and hold trees from strong buffers,
# which a plain fanout repair builds from chains of the smallest one.
set repair_design_args {-max_wire_length 400 -buffer_gain 4.0}

# Six chains, scan_in[5:0] to scan_out[5:0], with their ports on the top edge
set scan_chains     {clk {0 1 2 3 4 5}}
set scan_port_edge  top
set scan_max_length 1000

# No chain ends on a flop that loads an input port, as at the top. Up to
# run T29 chains 0 and 1 ended in the capture's entries, which load the
# broadcast pins.
set scan_end_off_inputs 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds clock nets as well. Every clock-gate
# enable loses the insertion delay of the gated branches, so the tree is
# repeated only every 200 um to keep those branches shallow.
set cts_cluster_size     8
set cts_cluster_diameter 40
set cts_buffer_distance  200
set cts_root_buffer      sg13g2_buf_16

# A clock net that the tree builder leaves above the fanout limit is split
# behind buffers of this master (flow/top_clock.tcl).
set clock_max_fanout     8
set gate_copy_buffer     sg13g2_buf_8
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Setup is repaired on the estimates of placement, the clock tree and
# global route to a margin over zero that the extracted wires take back: in
# run T21 the worst slack went from -0.021 ns on the tree's estimates to
# -0.454 ns on global route's and -1.354 ns on the routed extraction, and
# the worst class, a lane's square stage, met at the tree and missed by
# 0.498 ns at the end. The margins make the repair size and buffer the
# near-critical paths before the wires are known.
set setup_margins {place 0.1 cts 0.3 groute 0.1}

# Hold is repaired at both corners with a small margin over the 50 ps of
# uncertainty, for the change from estimated to extracted wires.
set hold_margin 0.03

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tile's global route starts from the clock tree, repairs timing on the
# routed estimate and protects long nets with the kit's antenna diode.
set groute_input         cts
set groute_repair        1
set groute_repair_tns    50
set antenna_diode        sg13g2_antennanp
set antenna_iterations   5
set antenna_ratio_margin 30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Plain fill only, placed before detailed routing: the kit's decap cells
# break Metal1 spacing next to routed wires.
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iter  64
set route_antenna_rounds 2
