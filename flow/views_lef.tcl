# ----------------------------------------------------------------------------
# views_lef.tcl
# Physical view of the block with its L outline
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/abstract_antenna.tcl
set design $::env(DESIGN)
set views  $::env(VIEWS)
set lef    $views/$design.lef
set_thread_count $::env(THREADS)

read_db $::env(OUT)/final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [$block getDbUnitsPerMicron]

# Notch
# The database keeps the link receiver's notch as obstructions on every
# layer, each on the same box at the upper right corner of the die.
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$notch ne "" && $corners ne $notch} {
    error "views_lef: obstructions on two boxes, $notch and $corners"
  }
  set notch $corners
}
lassign $notch notch_x notch_y right top
if {$right != [$die xMax] || $top != [$die yMax]} {
  error "views_lef: the notch $notch is not at the upper right corner of the die"
}

# The L as two rectangles in microns, the long leg and the short leg above it
set long_leg  [list 0 0 [$die xMax] $notch_y]
set short_leg [list 0 $notch_y $notch_x [$die yMax]]
set outline {}
foreach rectangle [list $long_leg $short_leg] {
  set microns {}
  foreach value $rectangle {
    lappend microns [format %.3f [expr {double($value) / $scale}]]
  }
  lappend outline $microns
}

# The notch obstructions would block TopMetal2, which belongs to the chip,
# over the whole die, so they are removed in this session.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Supply pins on TopMetal1 only
# The grid also makes pins where its Metal1 rails and Metal5 straps meet the
# die edge. The chip joins the block from TopMetal2, so those are dropped.
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $lef

# Obstructions
# write_abstract_lef blocks each occupied layer over the bounding box of its
# shapes, which would cover the notch. Each layer is blocked over the L
# instead, and the OVERLAP layer gives the L to placers.
set channel [open $lef]
set text [read $channel]
close $channel
set layers [regexp -all -inline {LAYER\s+\S+} [lindex [regexp -inline {\n  OBS\n.*?\n  END\n} $text] 0]]
if {![llength $layers]} {
  error "views_lef: no obstructions in $lef"
}
set obstructions "\n  OBS\n"
foreach layer [concat {{LAYER OVERLAP}} $layers] {
  append obstructions "    $layer ;\n"
  foreach rectangle $outline {
    append obstructions "      RECT  $rectangle ;\n"
  }
}
append obstructions "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text $obstructions text
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

# Antenna areas of the block's pins, as at the tile
set cell_areas [read_antenna_areas [concat [list $cell_lef] [sram_lefs] [list $::env(TILE_VIEWS)/jizera_tile.lef]]]
write_antenna_areas $lef [block_antenna_areas $cell_areas]
puts "views_lef: $lef, outline [join $outline { and }], obstructions on [llength $layers] layers"
