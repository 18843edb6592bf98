# ----------------------------------------------------------------------------
# jizera_sme_func.sdc
# Top-level constraints in functional mode
# ----------------------------------------------------------------------------

# Mode
# Scan enable and test mode are tied low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/jizera_sme_timing.sdc
