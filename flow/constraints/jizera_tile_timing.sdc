# ----------------------------------------------------------------------------
# jizera_tile_timing.sdc
# Fit tile timing shared by the flow and functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.2182 [get_clocks clk]
set_clock_uncertainty -hold  0.0500 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]
if {[info exists ::abstract_input_slew]} {
  # One point of the view's input slew tables (flow/abstract.tcl): the data
  # inputs get this edge at the pin in place of the driving cell's.
  set_input_transition $::abstract_input_slew $data_inputs
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.020 [all_outputs]

# The abstract is written without a driver on the clock, because the timing
# model would otherwise count that driver into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine budgets
# All four tiles share these, so they are set for u_tile3, the farthest. On
# the drawn top placement its pins end at x 4,672 um. The broadcast starts
# at the hit-buffer read data under the foot row, which begins at x 257 um
# and 115 um above the tile row, so its farthest bit runs 4.53 mm. At
# 0.5 ns/mm for repeated Metal4 and Metal5 wire with the 5% derate, plus
# 0.45 ns of clock to output and 0.25 ns for the last branch, the top takes
# 3.08 ns. The hold register, the configuration bus and the reset
# synchronizer sit in the spine's left part, at most 4.65 mm away, which
# gives 3.14 ns. Every spine input is budgeted 3.2 ns.
set spine_inputs [get_ports {bcast_* hold conf_* rst_n}]
set_input_delay {*}$outside -max 3.20 $spine_inputs
set_input_delay {*}$outside -min 0.00 $spine_inputs

# Results run back along the spine, 4.7 mm at most, through the OR of the
# four tiles (0.3 ns) into the merge register (0.15 ns of setup), with
# 0.2 ns for the branch at the pin, so the top takes 3.12 ns after the pin.
# The outputs are budgeted 3.2 ns.
set_output_delay {*}$outside -max 3.20 [get_ports fit_*]
set_output_delay {*}$outside -min 0.00 [get_ports fit_*]

# Test ports
# Shift timing is signed off in its own mode, so at the compute clock the
# scan data ports keep a bound of half the period. Scan enable settles long
# before a shift and gets the whole period.
set_input_delay  {*}$outside -max 3.60 [get_ports {test_mode scan_in*}]
set_input_delay  {*}$outside -min 0.00 [get_ports {test_mode scan_in*}]
set_input_delay  {*}$outside -max 0.00 [get_ports scan_en]
set_input_delay  {*}$outside -min 0.00 [get_ports scan_en]
set_output_delay {*}$outside -max 3.60 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.00 [get_ports scan_out*]
