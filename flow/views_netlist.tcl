# ----------------------------------------------------------------------------
# views_netlist.tcl
# Final netlists of a level, with and without physical cells
# ----------------------------------------------------------------------------

set design $::env(DESIGN)
set views  $::env(VIEWS)
read_db $::env(OUT)/final.odb

# Physical netlist with the supplies, for layout comparison
write_verilog -include_pwr_gnd $views/${design}_physical.v

# Logical netlist for simulation and timing, without fill, decap, tap and
# antenna diode cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
puts "views_netlist: $design, [llength $physical] physical masters left out: [lsort $physical]"
