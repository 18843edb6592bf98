# ----------------------------------------------------------------------------
# block_diodes.tcl
# Antenna diodes at the tiles' pins
# ----------------------------------------------------------------------------

# The tile's abstract carries no antenna values, so a top net that reaches a
# tile input, or one that a tile output drives into a gate, can break the
# antenna rule in the merged layout while the router's check passes. Each
# such gate gets a diode beside it before global routing: inside the tile
# the inputs are protected by the tile's own repair, so the diode for a tile
# input goes on the top's side of the pin.
proc add_block_diodes {diode} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set count 0

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        set name "block_diode_$count"
        set diode_inst [odb::dbInst_create $block $master $name]
        [$diode_inst findITerm A] connect $net
        lassign [target_location $target] x y
        $diode_inst setLocation $x $y
        $diode_inst setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "block_diodes: $count diodes at tile pins and at the gates that tiles drive"
  return $count
}

# A tile input's diode starts on the pin's edge, outside the tile. A gate's
# diode starts on the gate. The legalizer moves both to the nearest free
# sites.
proc target_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ni $::block_masters} {
    return [list [$box xMin] [$box yMin]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "block_diodes: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set margin 2000
  if {$y >= [$box yMax] - $margin} {
    set y [expr {[$box yMax] + $margin}]
  } elseif {$y <= [$box yMin] + $margin} {
    set y [expr {[$box yMin] - $margin - 3780}]
  } elseif {$x <= [$box xMin] + $margin} {
    set x [expr {[$box xMin] - $margin - 1440}]
  } else {
    set x [expr {[$box xMax] + $margin}]
  }
  return [list $x $y]
}
