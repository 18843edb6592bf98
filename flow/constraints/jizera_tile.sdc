# ----------------------------------------------------------------------------
# jizera_tile.sdc
# Fit tile constraints for placement and repair
# ----------------------------------------------------------------------------

# Mode
# Scan enable stays free, so that the flow also sees the shift paths. Test
# mode is tied low as in functional operation.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/jizera_tile_timing.sdc
