# ----------------------------------------------------------------------------
# block_diodes.tcl
# An antenna diode beside each input pin of a hard block and beside each
# gate that a hard block's output drives
# ----------------------------------------------------------------------------

# A level's antenna check sees a hard block (a tile or an SRAM) only through
# its LEF: the block's own metal on a net across its edge, and the layer on
# which a gate or a driver inside it joins that net, are not there. On the
# layout, the metal of a net that crosses a block edge can therefore exceed
# the technology LEF's ratio while the check finds nothing. A diode placed
# beside the block pin, or beside the level's gate on a net that a block
# drives, joins the net on the lowest metal and protects every layer above.
#
# A pin whose net a tie cell drives is left out: the floorplan gives each
# tied pin a tie cell of its own, whose diffusion joins the net on Metal1 as
# a diode's would, and which stands where a diode would (20 to 110 um from
# the SRAM pins on the placed top of run P30). A pin whose net already carries Liberty's fanout limit
# of loads is left out and counted, since a diode counts as a load.

set block_diode_fanout 8

# A diode counts as beside its pin within this distance, centre to centre
# and Manhattan. An SRAM's pin edge has a halo of 40 um without rows, so its
# diodes stand just outside it, spread along the edge: on the placed top of
# run P30 they lay up to 85 um from their pins.
set block_diode_um 100

# The pins that want a diode: {iterm ...}
proc block_diode_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# True where the net's driver is a tie cell
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Inputs on the net, diodes included
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# True where a diode on the pin's net stands within limit (database units,
# Manhattan, centre to centre) of the pin
proc diode_near {iterm limit} {
  lassign [box_centre [$iterm getBBox]] px py
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    lassign [box_centre [$inst getBBox]] dx dy
    if {abs($dx - $px) + abs($dy - $py) <= $limit} {
      return 1
    }
  }
  return 0
}

# Adds the missing diodes at their pins and returns {added tied crowded},
# the last two being the pins left out. With legalize set, the new diodes
# are legalized with every other cell held in place; otherwise the caller
# legalizes them.
proc add_block_diodes {limit_um legalize} {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::antenna_diode]
  if {$master eq "NULL"} {
    error "block_diodes: no master $::antenna_diode"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set added {}
  set pairs {}
  set tied 0
  set crowded 0
  foreach iterm [block_diode_pins] {
    set net [$iterm getNet]
    if {[diode_near $iterm $limit]} {
      continue
    }
    if {[tied_net $net]} {
      incr tied
      continue
    }
    if {[net_loads $net] >= $::block_diode_fanout} {
      incr crowded
      puts "block_diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left without a diode, [net_loads $net] loads on [$net getName]"
      continue
    }
    set name block_diode_[llength $added]
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set diode [odb::dbInst_create $block $master $name]
    # A net that the flow keeps from the resizer (a scan enable spine)
    # takes its diode all the same.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    lassign [box_centre [$iterm getBBox]] px py
    $diode setLocation [expr {$px - $width / 2}] [expr {$py - $height / 2}]
    $diode setPlacementStatus PLACED
    lappend added $diode
    lappend pairs $diode $iterm
  }
  if {[llength $added]} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
  }
  if {$legalize && [llength $added]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }
  # The largest distance from a new diode to its pin, after legalization
  set far 0
  foreach {diode iterm} $pairs {
    lassign [box_centre [$iterm getBBox]] px py
    lassign [box_centre [$diode getBBox]] dx dy
    set far [expr {max($far, abs($dx - $px) + abs($dy - $py))}]
  }
  puts [format "block_diodes: %d diodes added, at most %.1f um from their pins; %d tied pins and %d pins at the fanout limit left out" \
    [llength $added] [expr {$far / double([$block getDbUnitsPerMicron])}] $tied $crowded]
  return [list [llength $added] $tied $crowded]
}
