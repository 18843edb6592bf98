# ----------------------------------------------------------------------------
# jizera_sme.tcl
# Flow settings of the top level
# ----------------------------------------------------------------------------

set design jizera_sme

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ns  7.2727
set synth_blackboxes {jizera_tile}

# ----------------------------------------------------------------------------
# Hard blocks
# ----------------------------------------------------------------------------

set block_masters {jizera_tile}
# The top is laid out on the tile's early views, written from its clock
# tree while the tile is routed (flow/abstract.tcl). Sign-off reads the
# views of the routed tile.
#
# The repair rounds and the final stage time the top on the routed tile's
# Liberty, which the Makefile names in TILE_VIEW_DIR: the early view asks
# 0.92 ns of setup at the hold broadcast's pin, the routed one 1.48 ns, and
# run P21's final stage met a path into u_tile3's scan_in[5] by 0.086 ns
# that sign-off, on the routed views, missed by 0.136 ns.
set tile_view_dir build/jizera_tile/abstract_cts
if {[info exists ::env(TILE_VIEW_DIR)]} {
  set tile_view_dir $::env(TILE_VIEW_DIR)
}
set block_lefs    [list build/jizera_tile/abstract_cts/jizera_tile.lef]
set block_libs    [dict create \
  slow [list $tile_view_dir/jizera_tile_slow.lib] \
  typ  [list $tile_view_dir/jizera_tile_typ.lib] \
  fast [list $tile_view_dir/jizera_tile_fast.lib]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set outline_script flow/macro_place.tcl

# Outline
# The tiles sit in a row along the bottom, behind a narrow strip at the left
# that carries the result pins. The spine runs above the tile row and the
# short leg rises above u_tile0 and u_tile1. The core starts pin_margin
# above the bottom edge, clear of the result pins.
set strip_width    57.60
set strip_foot     90.72
set channel_width  20.16
set pin_margin      7.56

# Own area
# flow/macro_place.tcl makes the short leg as tall as the target asks: the
# top's cells and SRAMs over its own area, the core less the tiles, at 52%.
# Each flop is grown into its scan twin, and 31% is added for placement
# repair, long-wire buffers and tie cells, as measured on the first
# placements. The per-station readout's synthesis gave 343,200 um2 of
# cells and 3,832 flops, so 522,500 um2 when placed, and with 754,200 um2
# of SRAM an own area of 2,455,100 um2. The spine carries about 510 nets
# under the leg, 102 of them the broadcast hit words, besides the pins of
# station 0 and the clock trunk. At 42 rows, global route on the clock tree
# left 1,452 overflowing edges after five rounds, in the spine under the
# leg's right half. At 50 rows it left 19, and since the leg gives up two
# rows for each row of the spine, the die is 30 um lower. The flow's route
# then left 26 edges over by one track each, horizontal, at the notch
# corner, which every net between the leg and tiles 2 and 3 crosses. A
# 51st row adds about 15 tracks there; the leg's channel keeps 66.3 um, over
# its minimum of 60 um.
#
# The placement grows the counted cells by repair_growth. Run P21 grew them
# by 23% at placement (518,773 against 420,301 um2 with scan), and with
# 0.31 the bucket stores' registered compares (384 flops) took the die to
# 1961.82 um of height, 9,237,874 um2, over the outline goal of 9,180,000
# um2. At 0.26 the leg is five rows lower and its channel about 70 um.
set target_utilization 0.52
set scan_growth_um2    14.515
set repair_growth      0.26
set spine_rows         51

# SRAM spacing
# Halos are halo_pin on a pin edge and halo_side elsewhere, and macros that
# stand macro_gap apart share their side halos. The left column is as wide
# as the pT table, which shares its halo with the buffer column, since a
# sliver of rows between them could not be reached by the grid. The gaps
# beside the radius tables leave 50 um of rows between their halos.
set halo_pin       40.0
set halo_side      20.0
set macro_gap      20.0
set left_column    256.80
set column_gap     90.72
set corridor_min   60.0
set leg_logic_min  60.0

# Pins
# Hits come in on the notch edges near the inner corner, and results leave
# at the foot of the left strip. flow/fixed_pins.tcl places both. The other
# pins are on the left edge, above the tile row.
set left_pins   [list seed_* run_hold reg_* clk cfg_clk rst_n cfg_rst_n scan_* test_mode]
set pin_script    flow/fixed_pins.tcl
set pin_layer_ver Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal1 straps over the Metal1 rails, the tiles and the SRAMs. They are
# the supply pins that the chip's TopMetal2 straps cross.
set grid_pin_layer TopMetal1
set grid_stripes {
  TopMetal1  2.20  75.60  13.60
}
set grid_connects {
  Metal1 TopMetal1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At a density of 0.60 the top's cells covered three quarters of its free
# rows, and the bucket store of station 2 was spread past the notch corner.
# At 0.70 the leg and the spine's left part hold the station logic.
set max_route_layer Metal5
set place_density   0.70

# Read data registers are held at their SRAM pins through global placement,
# and so are the registers of the hit and result ports at theirs, in arrays
# on the core side of each pin group (flow/port_registers.tcl).
set register_script       flow/port_registers.tcl
set port_register_groups {
  {hit0_* hit1_*}  below
  {hit2_*}         left
  {result_*}       above
}

# Spine repeaters
# The test inputs are under case analysis in the flow's constraints, so no
# repair buffers them. Each gets a trunk from its port with a buf_8 above
# every tile's pin, spine_repeater_rise above the tile's top edge.
set spine_repeater_nets  {test_mode scan_en}
set spine_repeater       sg13g2_buf_8
set spine_repeater_rise  12.0
set spine_repeater_inset 10.0

# The SRAMs leave the short leg few vertical tracks, so the top's router
# and placer see every layer at nearly its full capacity. The horizontal
# layers keep 10% in reserve instead of 15%, for the notch corner, where
# run P16's route ended 26 tracks short (the router's own hint was 5%).
set layer_adjustments {Metal2 0.15 Metal3 0.10 Metal4 0.15 Metal5 0.10}

# Gain-based buffering of the spine's long nets nearly doubled the top's
# cell area and spread its logic, so the top is repaired plainly, with long
# wires broken every 800 um.
set repair_design_args {-max_wire_length 800}

# At the top the rebuffer chains of setup repair carry the spine's long
# nets. Cutting them took run P06 to -0.404 ns and a repair without them to
# -1.234 ns after the tree, so the top keeps them.
set keep_rebuffer_chains 1

# The routed top's repair round added an sg13g2_buf_1 as the fanout buffer
# of a bucket store's clear net, and the route gave it 336 fF of wire (run
# P18: 1.48 ns of delay on the worst setup path and a capacitance miss), so
# the round uses no buffer weaker than sg13g2_buf_2 at the top.
set eco_dont_use {sg13g2_buf_1}

# The top's own chains: seven on clk, scan_in[30:24] to scan_out[30:24],
# and one on cfg_clk, bit 31. The tiles' chains pass through bits [23:0].
set scan_chains     {clk {24 25 26 27 28 29 30} cfg_clk {31}}
set scan_port_edge  left
set scan_max_length 1000

# No chain ends on a register that loads an input port: in run P22 the
# configuration chain ended on the register port's access_wdata[7], so
# scan_out[31] followed reg_wdata[7] and was unknown after both resets
# while the host left reg_wdata undriven.
set scan_end_off_inputs 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The same leaf clusters and buffers as the tile, whose fanout limit of 8
# binds here too.
set cts_cluster_size     8
set cts_cluster_diameter 40
set cts_buffer_distance  200
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin          0.03

# Tile trunk and SRAM clock pins (flow/top_clock.tcl)
# The trunk runs trunk_rise above the tile row with a buffer every
# trunk_pitch. On the estimated clock wires a stage took 0.155 ns at 300 um
# and 0.27 ns at 600 um, so the wider pitch reaches u_tile3 0.35 ns sooner.
# Tiles and SRAMs are balanced at the slow corner to within half a delay
# buffer's step of about 0.1 ns. Sign-off holds clock pins to 150 ps of
# slew at the typical corner, so a sized buffer may give its SRAM or tile
# pin at most clock_sink_slew at the slow one.
set clock_max_fanout     8
set trunk_buffer         sg13g2_buf_16
set trunk_pitch          600.0
set trunk_rise           22.68
set tap_buffer           sg13g2_buf_8
set delay_buffer         sg13g2_buf_2
set gate_copy_buffer     sg13g2_buf_4
set sram_reach           300.0
set clock_tune_buffers   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_corner       slow
set balance_tolerance    0.050
set clock_sink_slew      0.200

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The top's global route starts from its clock tree and repairs timing on
# the routed estimate. The tile's abstract carries the gate area behind each
# input and the diffusion area behind each output, so the antenna repair
# puts diodes at the tiles' pins only where a net needs one.
# Setup is repaired to zero on the estimates of every stage before the
# route.
set setup_margins {place 0.0 cts 0.0 groute 0.0}

set groute_input         cts
set groute_repair        1
set groute_repair_tns    50
set antenna_diode        sg13g2_antennanp
set antenna_iterations   5
set antenna_ratio_margin 30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The top has no repair stage on its routed database, so its final views
# come from the route.
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iter       64
set route_antenna_rounds 2
set final_input          route
