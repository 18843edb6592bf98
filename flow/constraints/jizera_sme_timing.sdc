# ----------------------------------------------------------------------------
# jizera_sme_timing.sdc
# Top-level timing shared by the flow and functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 7.2727 [get_ports clk]
create_clock -name cfg_clk -period 25.0   [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2182 [get_clocks clk]
set_clock_uncertainty -setup 0.7500 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.0500 [get_clocks {clk cfg_clk}]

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

set_load 0.020 [all_outputs]

# The block's timing model is written without drivers, because
# write_timing_model would count a driver into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# ----------------------------------------------------------------------------
# Compute-clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hits from the adjacent link receiver
set_input_delay {*}$outside -max 2.60 [get_ports hit*]
set_input_delay {*}$outside -min 0.00 [get_ports hit*]

# Seeds and run control
set_input_delay {*}$outside -max 3.60 [get_ports {seed_* run_hold}]
set_input_delay {*}$outside -min 0.00 [get_ports {seed_* run_hold}]

# Results towards the candidate merger
set_output_delay {*}$outside -max 3.30 [get_ports result_*]
set_output_delay {*}$outside -min 0.00 [get_ports result_*]

# Test ports
# Shift timing is signed off in its own mode, so at the compute clock the
# scan data ports keep a bound of half the period. Scan enable settles long
# before a shift and gets the whole period. Bit 31 carries the cfg_clk
# chain and is timed in the register-port section.
set scan_inputs  {}
set scan_outputs {}
for {set bit 0} {$bit <= 30} {incr bit} {
  lappend scan_inputs  [get_ports "scan_in\[$bit\]"]
  lappend scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$outside -max 3.60 [concat [get_ports test_mode] $scan_inputs]
set_input_delay  {*}$outside -min 0.00 [concat [get_ports test_mode] $scan_inputs]
set_input_delay  {*}$outside -max 0.00 [get_ports scan_en]
set_input_delay  {*}$outside -min 0.00 [get_ports scan_en]
set_output_delay {*}$outside -max 3.60 $scan_outputs
set_output_delay {*}$outside -min 0.00 $scan_outputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set host [at_mean_arrival cfg_clk]
set_input_delay  {*}$host -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$host -min 0.0  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$host -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$host -min 0.0  [get_ports {reg_ack reg_rdata*}]

# The cfg_clk scan chain, with the same bound as the compute-clock chains
set_input_delay  {*}$host -max 3.60 [get_ports {scan_in[31]}]
set_input_delay  {*}$host -min 0.00 [get_ports {scan_in[31]}]
set_output_delay {*}$host -max 3.60 [get_ports {scan_out[31]}]
set_output_delay {*}$host -min 0.00 [get_ports {scan_out[31]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The request enters u_control.u_request_sync, and the access fields stay
# unchanged while the request is high, so they are read only after its
# synchronized rise. One compute-clock period bounds both. The registers
# of u_register_port take the names of the nets they drive.
set held_request [get_cells {request* access_write* access_addr* access_wdata*}]
set_max_delay 7.2727 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Ready and done from u_control enter the synchronizers of u_register_port,
# and the result is held from done until the request falls, so it is taken
# only after done is seen. One compute-clock period bounds them too.
set held_answer [get_cells {ready* done* access_result*}]
set_max_delay 7.2727 -ignore_clock_latency -from $held_answer -to [get_clocks cfg_clk]
set_false_path -hold -from $held_answer -to [get_clocks cfg_clk]

# Both resets are asserted asynchronously and released through their reset
# synchronizers, which bound the release within one compute-clock period.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
