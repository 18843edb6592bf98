# ----------------------------------------------------------------------------
# sram_registers.tcl
# Registers held at their SRAM pins during global placement
# ----------------------------------------------------------------------------

# A read data register takes its data straight from an SRAM output, and a
# write register drives nothing but SRAM inputs. Each is put on the first
# row beyond the pin halo, under its pin, or halfway across the channel
# when it drives two macros that face each other. They stay FIRM through
# global placement, so that the logic gathers round them, and are released
# for legalization afterwards.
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
# Read data and write registers
# ----------------------------------------------------------------------------

set held_registers {}
foreach sram $sram_insts {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }

    # Read data: the SRAM output drives a register's data pin
    if {[$iterm isOutputSignal]} {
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
      continue
    }

    # Write registers: a register whose output reaches only SRAM inputs,
    # taken once at its first SRAM pin
    set driver [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $driver] != 1 || [[lindex $driver 0] getInst] in $held_registers} {
      continue
    }
    set flop [[lindex $driver 0] getInst]
    if {![is_flop $flop] || [llength [$net getBTerms]]} {
      continue
    }
    set pins [lmap other [$net getITerms] {
      expr {[$other isInputSignal] && [[$other getInst] getName] ne [$flop getName] ? $other : [continue]}
    }]
    set macros [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
    if {[llength [lmap pin $pins {expr {[[[$pin getInst] getMaster] getName] in $sram_masters ? [continue] : $pin}}]]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {pin_x $pin}]] / double([llength $pins]))}]
    set rows [lmap name $macros {pin_row [$block findInst $name] $x}]
    if {"" in $rows} {
      continue
    }
    set y [lindex [lsort -integer $rows] 0]
    if {[llength $rows] == 2} {
      set y [row_at [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}] $x down]
    }
    hold_at $flop $x $y
    lappend held_registers $flop
  }
}
puts "sram_registers: [llength $held_registers] registers held at their SRAM pins"
