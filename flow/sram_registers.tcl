# ----------------------------------------------------------------------------
# sram_registers.tcl
# Read data registers held at their SRAMs
# ----------------------------------------------------------------------------

# A read data register takes its data straight from an SRAM output, and
# the access time leaves about 1.1 ns for the wire and the register's
# setup. Each is put on the first row beyond the pin halo, in line with its
# pin. They stay FIRM through global placement and are released for
# legalization afterwards. Write registers are left to the placer, since
# their paths into the SRAMs have most of the period to spare.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sram_insts [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $sram_masters ? $inst : [continue]}
}]

proc is_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return $x
}

# Lowest row bottom at or above y, or highest row bottom at or below y
proc row_at {y x direction} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set bottom [$box yMin]
    if {$direction eq "up" && $bottom >= $y && ($best eq "" || $bottom < $best)} {
      set best $bottom
    } elseif {$direction eq "down" && $bottom <= $y && ($best eq "" || $bottom > $best)} {
      set best $bottom
    }
  }
  return $best
}

# Row just beyond the pin halo of a macro
proc pin_row {inst x} {
  set box [$inst getBBox]
  set halo [expr {round($::halo_pin * $::dbu)}]
  if {[$inst getOrient] eq "MX"} {
    return [row_at [expr {[$box yMax] + $halo}] $x up]
  }
  set height [expr {round($::row_height * $::dbu)}]
  return [row_at [expr {[$box yMin] - $halo - $height}] $x down]
}

proc hold_at {flop x y} {
  set site [expr {round($::site_width * $::dbu)}]
  set width [[$flop getMaster] getWidth]
  set left [expr {(($x - $width / 2) / $site) * $site}]
  $flop setLocation $left $y
  $flop setOrient R0
  $flop setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Read data registers
# ----------------------------------------------------------------------------

set held_registers {}
foreach sram $sram_insts {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [is_flop $flop]} {
        set x [pin_x $iterm]
        set y [pin_row $sram $x]
        if {$y ne ""} {
          hold_at $flop $x $y
          lappend held_registers $flop
        }
      }
    }
  }
}
puts "sram_registers: [llength $held_registers] registers held at their SRAM pins"
