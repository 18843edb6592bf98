# ----------------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlist and extracted timing
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/eco.odb
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

# Every cell added since the grid, fill and diodes included, is on the supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set rcx_rules $kit_platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
read_spef $out/final.spef

check_constrained
source flow/stage_report.tcl
stage_report final

write_sdc -no_timestamp $out/final.sdc
