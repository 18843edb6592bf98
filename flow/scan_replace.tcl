# ----------------------------------------------------------------------------
# scan_replace.tcl
# Swaps every flip-flop for its scan twin
# ----------------------------------------------------------------------------

# scan_replace of OpenROAD crashes on this kit once the power grid is built,
# so the flops are swapped here, right after the floorplan. Scan data pins
# stay open until the chains are stitched after global placement.

set block     [ord::get_db_block]
set scan_net  [$block findNet scan_en]
set swapped   0

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_net
  incr swapped
}

puts "scan_replace: $swapped flip-flops swapped for scan flip-flops"
