# ----------------------------------------------------------------------------
# jizera_sme_shift.sdc
# Top-level constraints in scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both reset pins are held inactive while shifting, and the reset
# synchronizers pass them in test mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.20 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk cfg_clk}]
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

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Tester budget of a quarter of the shift period on every port
# Each chain is timed against its own clock, the cfg_clk chain on bit 31.
set clk_inputs  [get_ports {hit* seed_* run_hold scan_en test_mode}]
set clk_outputs [get_ports result_*]
for {set bit 0} {$bit <= 30} {incr bit} {
  lappend clk_inputs  [get_ports "scan_in\[$bit\]"]
  lappend clk_outputs [get_ports "scan_out\[$bit\]"]
}
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 10.0 $clk_inputs
set_input_delay  {*}$outside -min 0.0  $clk_inputs
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0.0  $clk_outputs

set host [at_mean_arrival cfg_clk]
set_input_delay  {*}$host -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[31]}]
set_input_delay  {*}$host -min 0.0  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[31]}]
set_output_delay {*}$host -max 10.0 [get_ports {reg_ack reg_rdata* scan_out[31]}]
set_output_delay {*}$host -min 0.0  [get_ports {reg_ack reg_rdata* scan_out[31]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The functional crossings of the register port stay bounded in shift mode
# as in functional mode, by one compute-clock period.
set held_request [get_cells {request* access_write* access_addr* access_wdata*}]
set_max_delay 7.2727 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# The handshake flags and the held result into cfg_clk, bounded alike
set held_answer [get_cells {ready* done* access_result*}]
set_max_delay 7.2727 -ignore_clock_latency -from $held_answer -to [get_clocks cfg_clk]
set_false_path -hold -from $held_answer -to [get_clocks cfg_clk]
