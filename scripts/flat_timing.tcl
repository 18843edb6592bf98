# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every tile netlist
# ----------------------------------------------------------------------------

source flow/platform.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set top    jizera_sme
set block  jizera_tile
set failed 0
set negative 0

puts "flat_timing: mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each level is read from its sign-off views once the signoff command has
# written them, and until then from the netlist and placement estimates
# that the Makefile writes from the level's database.
proc level_views {name} {
  set signoff build/signoff/$name
  if {[file exists $signoff/layout/final.v]} {
    # signoff names each SPEF after its corner in full, slow_1p08V_125C.spef
    set spefs [glob -nocomplain $signoff/parasitics/${::corner}_*.spef]
    if {[llength $spefs] != 1} {
      puts "flat_timing: FAIL, [llength $spefs] SPEF files of the $::corner corner in $signoff/parasitics"
      exit 1
    }
    return [list signoff $signoff/layout/final.v [lindex $spefs 0]]
  }
  return [list database build/checks/$name/netlist.v build/checks/$name/placed_$::corner.spef]
}

lassign [level_views $top] top_kind top_netlist top_spef
if {[info exists ::env(TOP_NETLIST)]} {
  set top_netlist $::env(TOP_NETLIST)
}
lassign [level_views $block] block_kind block_netlist block_spef
foreach file [list $top_netlist $top_spef $block_netlist $block_spef] {
  if {![file exists $file]} {
    puts "flat_timing: FAIL, missing $file"
    exit 1
  }
}

read_liberty [cell_lib $corner]
puts "flat_timing: read [cell_lib $corner]"
foreach lib [sram_libs $corner] {
  read_liberty $lib
  puts "flat_timing: read $lib"
}

read_verilog $block_netlist
puts "flat_timing: read $block_netlist ($block_kind netlist of $block)"
read_verilog $top_netlist
puts "flat_timing: read $top_netlist ($top_kind netlist of $top)"
link_design $top

set tiles [lsort [lmap cell [get_cells * -filter "ref_name == $block"] {get_full_name $cell}]]
if {[llength $tiles] == 0} {
  puts "flat_timing: FAIL, no instance of $block in $top"
  exit 1
}
puts "flat_timing: linked $top with [llength $tiles] instances of $block: $tiles"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The routed views have a clock tree, so their clocks are propagated and
# the port budgets count from the tree's mean arrival. That arrival depends
# on the parasitics, and a load that the SDC sets after the SPEF is timed
# wrongly until the SPEF is read again, so the SPEF is read before and
# after the SDC.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach tile $::tiles {
    read_spef -path $tile $::block_spef
  }
}

set sdc flow/constraints/${top}_$mode.sdc
if {$top_kind eq "signoff" && $block_kind eq "signoff"} {
  set ::clock_tree_built 1
  read_parasitics
}
read_sdc $sdc
read_parasitics
puts "flat_timing: read $sdc"
if {$top_kind eq "signoff" && $block_kind eq "signoff"} {
  puts "flat_timing: read $top_spef, and $block_spef for each tile, extracted by signoff"
} else {
  puts "flat_timing: read $top_spef, and $block_spef for each tile, estimated from placement"
  puts "flat_timing: clocks are ideal here, so every figure is an estimate until the sign-off views exist"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Prints the worst path end of one section, and marks the run failed when
# the section has none or its worst slack is below zero.
proc section {title delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    puts [format "%-34s %-5s  no path found" $title [dict get {max setup min hold} $delay]]
    set ::failed 1
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set slack [sta::format_time [$worst slack] 3]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  set verdict ""
  if {[$worst slack] < 0} {
    set verdict "  VIOLATED"
    incr ::negative
  }
  puts [format "%-34s %-5s %8s ns  %s -> %s%s" $title [dict get {max setup min hold} $delay] $slack $from $to $verdict]
}

puts ""
puts "flat_timing: worst slack, $mode mode, $corner corner"

# Whole hierarchy
section "all paths" max
section "all paths" min

# Hold paths
# The hold register's output enters each tile at its hold pin and fans out
# to every pipeline register and clock gate there.
foreach tile $tiles {
  set pin [get_pins $tile/hold]
  set gate_cells [get_cells $tile/* -filter "is_clock_gate == 1"]
  set gates [get_pins -of_objects $gate_cells -filter "direction == input"]
  puts "hold to $tile clock gates: [llength $gate_cells] clock gates in $tile"
  section "hold into $tile" max -through $pin
  section "hold into $tile" min -through $pin
  section "hold to $tile clock gates" max -through $pin -to $gates
  section "hold to $tile clock gates" min -through $pin -to $gates
}

# Broadcast paths
# The broadcast registers behind the hit-buffer read data drive every
# bcast_* pin, and each tile registers them at its pins.
foreach tile $tiles {
  set pins [get_pins $tile/bcast_*]
  section "broadcast into $tile" max -through $pins
  section "broadcast into $tile" min -through $pins
}

puts ""
if {$failed} {
  puts "flat_timing: FAIL, a section has no path"
  exit 1
}
if {$negative} {
  puts "flat_timing: FAIL, $negative sections below zero slack"
  exit 1
}
puts "flat_timing: every section reported, none below zero slack"
