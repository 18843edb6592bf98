# ----------------------------------------------------------------------------
# dump_placement.tcl
# Instance boxes of a database for the layout picture
# ----------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(DUMP) w]

# Outline
set die [$block getDieArea]
puts $channel [format "die %.2f %.2f %.2f %.2f" \
  [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

# Blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel [format "blockage %.2f %.2f %.2f %.2f" \
    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# Instances
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $channel [format "%s %s %.2f %.2f %.2f %.2f" $kind [$inst getName] \
    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
close $channel
