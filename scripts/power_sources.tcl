# ----------------------------------------------------------------------------
# power_sources.tcl
# Supply feed points under the chip's TopMetal2 straps
# ----------------------------------------------------------------------------

# Prints the [power] sources of signoff/jizera_sme.toml from a top database
# with its grid: every point where a TopMetal1 strap of a rail crosses a
# TopMetal2 strap of the same rail. The chip's straps are taken as one pair
# every chip_pitch, VDD at chip_offset from the die's bottom edge and VSS
# half a pitch above it.

read_db $::env(DB)
set chip_pitch  150.0
set chip_offset  75.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

set total 0
foreach {rail shift} {VDD 0.0 VSS 0.5} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "power_sources: no net $rail"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu) + 5.0}]
      set high [expr {[$box yMax] / double($dbu) - 5.0}]
      for {set y [expr {$chip_offset + $shift * $chip_pitch}]} {$y < $height} {set y [expr {$y + $chip_pitch}]} {
        if {$y >= $low && $y <= $high} {
          lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "power_sources: no TopMetal1 strap of $rail crosses a chip strap"
  }
  puts "sources.$rail = \["
  foreach point [lsort -dictionary $points] {
    puts "  $point,"
  }
  puts "\]"
  incr total [llength $points]
}
puts stderr "power_sources: $total feed points"
