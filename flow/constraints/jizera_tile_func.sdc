# ----------------------------------------------------------------------------
# jizera_tile_func.sdc
# Fit tile constraints in functional mode
# ----------------------------------------------------------------------------

# Mode
# Scan enable and test mode are tied low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/jizera_tile_timing.sdc
