# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of one level
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/floorplan.odb
read_constraints flow/constraints/$design.sdc

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {layer width pitch offset} $grid_stripes {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach {lower upper} $grid_connects {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins run upright on Metal4, so Metal5 straps cross each macro
# and TopMetal1 joins them from above.
set placed_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]]
set srams [lmap master $sram_masters {expr {$master in $placed_masters ? $master : [continue]}}]
if {[llength $srams]} {
  define_pdn_grid -macro -name sram -cells $srams -halo 2.0 -voltage_domains CORE \
    -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 12.0 -offset 4.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# Hard blocks bring their supply pins on Metal5.
set blocks [lmap master $block_masters {expr {$master in $placed_masters ? $master : [continue]}}]
if {[llength $blocks]} {
  define_pdn_grid -macro -name blocks -cells $blocks -halo 0.0 -voltage_domains CORE \
    -grid_over_boundary
  add_pdn_connect -grid blocks -layers {Metal5 TopMetal1}
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin is on a supply net, and each net is one piece.
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage pdn
