# ----------------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlist and extracted timing
# ----------------------------------------------------------------------------

source flow/open.tcl
# The Makefile names the database in FINAL_INPUT: the repair stage's at both
# levels. A level's own final_input is read only without it.
set input eco
if {[info exists ::env(FINAL_INPUT)]} {
  set input $::env(FINAL_INPUT)
} elseif {[info exists final_input]} {
  set input $final_input
}
read_db $out/$input.odb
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

# The top's layout check compares each tile's layout with this netlist.
if {$design eq "jizera_tile"} {
  write_cdl -masters [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl] \
    $out/final.cdl
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One SPEF for each corner, as sign-off extracts them: the kit's nominal
# rules for the typical corner, scaled to maximum and minimum RC for the
# slow and fast ones (flow/wire_rc.tcl).
source flow/extract_corners.tcl
extract_corners $out/final
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}

check_constrained
source flow/stage_report.tcl
stage_report final

write_sdc -no_timestamp $out/final.sdc
