# ----------------------------------------------------------------------------
# abstract_antenna.tcl
# Antenna areas of a block's pins in its LEF
# ----------------------------------------------------------------------------

# Gate and diffusion areas of every cell pin, from the LEF files themselves:
# {MACRO/PIN {gate AREA diff AREA}}. A pin with entries on several layers
# keeps the largest, as OpenROAD's antenna check does.
proc read_antenna_areas {files} {
  set areas {}
  foreach file $files {
    set channel [open $file]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        set key [expr {$kind eq "GATE" ? "gate" : "diff"}]
        set old 0.0
        if {[dict exists $areas $macro/$pin $key]} {
          set old [dict get $areas $macro/$pin $key]
        }
        dict set areas $macro/$pin $key [expr {max($old, $area)}]
      }
    }
    close $channel
  }
  return $areas
}

# Gate area behind each input pin and the driver's diffusion behind each
# output pin of the loaded block: {PIN {layer LAYER gate AREA diff AREA}}.
# Antenna diodes inside the block are left out of the input pins, because
# the routing that joins them to the pin is not traced here. A pin of a
# hard block whose LEF gives other pins antenna areas but not this one has
# no gate behind it.
proc block_antenna_areas {cell_areas} {
  set annotated {}
  foreach key [dict keys $cell_areas] {
    dict set annotated [lindex [split $key /] 0] 1
  }

  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$bterm getName]
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
      }
    }
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set key [$master getName]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          if {[dict exists $cell_areas $key gate]} {
            set gate [expr {$gate + [dict get $cell_areas $key gate]}]
          } elseif {[$master getType] ne "CORE_ANTENNACELL" && ![dict exists $annotated [$master getName]]} {
            error "abstract_antenna: $key on $pin has no gate area in the LEF"
          }
        } elseif {[$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} {
          if {![dict exists $cell_areas $key diff]} {
            error "abstract_antenna: driver $key of $pin has no diffusion area in the LEF"
          }
          set diff [expr {$diff + [dict get $cell_areas $key diff]}]
        }
      }
    }
    if {[$bterm getIoType] eq "OUTPUT" && $diff == 0.0} {
      error "abstract_antenna: output $pin has no driving cell"
    }
    dict set result $pin [dict create layer $layer gate $gate diff $diff]
  }
  return $result
}

# Writes the areas into the pins of a LEF from write_abstract_lef, after
# each pin's USE statement. Pins without gate or diffusion get no entry.
proc write_antenna_areas {lef pin_areas} {
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  set output {}
  set pin ""
  set written 0
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {$pin eq "" || ![regexp {^\s*USE\s+(SIGNAL|CLOCK)} $line] || ![dict exists $pin_areas $pin]} {
      continue
    }
    set areas [dict get $pin_areas $pin]
    set layer [dict get $areas layer]
    if {[dict get $areas gate] > 0} {
      lappend output [format "    ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $areas gate] $layer]
    }
    if {[dict get $areas diff] > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $areas diff] $layer]
    }
    incr written
    set pin ""
  }
  if {$written != [dict size $pin_areas]} {
    error "abstract_antenna: $written of [dict size $pin_areas] signal pins found in $lef"
  }

  set channel [open $lef w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
}
