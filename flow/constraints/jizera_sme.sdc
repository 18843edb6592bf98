# ----------------------------------------------------------------------------
# jizera_sme.sdc
# Top-level constraints for placement and repair
# ----------------------------------------------------------------------------

# Mode
# Scan enable stays free, so that the flow also sees the shift paths. Test
# mode is tied low as in functional operation, which keeps the reset pins
# off the register resets.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/jizera_sme_timing.sdc

# Scan enable
# Scan enable is timed against clk. Its paths into the cfg_clk registers
# are signed off in shift mode, where both clocks run at 40 ns, so the flow
# leaves them out.
set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]

# Margin on the tile scan inputs for the flat timing, in the flow only
source flow/constraints/jizera_sme_flat_margin.sdc
