# ----------------------------------------------------------------------------
# abstract.tcl
# Timing and physical views of the routed tile
# ----------------------------------------------------------------------------

# Runs once for each corner. With several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold
# misses at the top.

source flow/open.tcl
read_db $out/final.odb

set ::abstract_view 1
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

# Extracted wires, as at the final stage
read_spef $out/final.spef

set corner [lindex $corners 0]
file mkdir $out/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $out/abstract/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
