# ----------------------------------------------------------------------------
# views_physical.tcl
# Physical netlist view linked against the LEF views
# ----------------------------------------------------------------------------

source flow/platform.tcl
set views   $::env(VIEWS)
set design  $::env(DESIGN)
set netlist $views/${design}_physical.v
set_thread_count $::env(THREADS)

# Without Liberty every cell is taken from its LEF, supply pins included,
# and the top's tiles from the tile's abstract LEF.
read_lef $tech_lef
read_lef $cell_lef
if {$design eq "jizera_sme"} {
  foreach lef [sram_lefs] {
    read_lef $lef
  }
  puts "reading $views/jizera_tile.lef"
  read_lef $views/jizera_tile.lef
}

puts "reading $netlist"
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      incr open
    }
  }
}
puts "linked $design: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
if {$open} {
  error "$open supply pins are left open in $netlist"
}
puts "views_physical: done"
