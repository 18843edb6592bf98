# ----------------------------------------------------------------------------
# tile_clock.tcl
# Tile clock insertion by gating depth and tree level
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "tile_clock: FAIL, $message"
  exit 1
}

set database $::env(DB)
if {![file exists $database]} {
  fail "missing $database"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

source flow/open.tcl
read_db $database
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set channel [open $reports/tile_clock.txt w]
proc line {text} {
  puts $::channel $text
  puts $text
}

# ----------------------------------------------------------------------------
# Clock path of every register
# ----------------------------------------------------------------------------

# Walks from a register's clock pin up to its clock gate and counts the
# tree buffers below the gate.
proc clock_gate_of {iterm} {
  set levels 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [list $driver $levels]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      error "clock net [$net getName] is driven by $master"
    }
    incr levels
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $levels]
}

proc clock_arrival {name} {
  return [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] arrival_max_rise]
}

set gates [dict create]
set all {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
    continue
  }
  lassign [clock_gate_of [$inst findITerm CLK]] gate levels
  set name [expr {$gate eq "" ? "(none)" : [$gate getName]}]
  set arrival [clock_arrival [$inst getName]]
  dict lappend gates $name [list $levels $arrival]
  lappend all $arrival
}
if {[llength $all] == 0} {
  fail "no registers found"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

line "Clock insertion of $design from $database"
line "Rising clk edge, late arrival at the [lindex $corners 0] corner, in ns."
line [expr {$spef ne "" ? "Wires from $spef." : "Wires are placement estimates."}]
line ""
line "Every register is behind one clock gate. The table gives, for each gate"
line "with more than 16 registers, the arrival at the gate's clock pin, the tree"
line "levels below it and the arrival at its registers. The 16-register gates of"
line "the configuration registers are summed in one row."
line ""
line [format "%-44s %9s %8s %7s %15s" gate registers "gate in" levels "registers"]
set small {}
foreach name [lsort [dict keys $gates]] {
  set values [dict get $gates $name]
  set levels   [lmap value $values {lindex $value 0}]
  set arrivals [lmap value $values {lindex $value 1}]
  if {[llength $values] <= 16} {
    set small [concat $small $arrivals]
    lappend small_gates [clock_arrival $name]
    continue
  }
  set gate_in [expr {$name eq "(none)" ? "-" : [format %.3f [clock_arrival $name]]}]
  line [format "%-44s %9d %8s %3d-%-3d %7.3f-%.3f" [string map {\\ {}} $name] [llength $values] $gate_in \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
if {[llength $small]} {
  line [format "%-44s %9d %3.3f-%.3f %7s %7.3f-%.3f" "[llength $small_gates] gates of 16 or fewer" [llength $small] \
    [tcl::mathfunc::min {*}$small_gates] [tcl::mathfunc::max {*}$small_gates] "" \
    [tcl::mathfunc::min {*}$small] [tcl::mathfunc::max {*}$small]]
}
line [format "%-44s %9d %8s %7s %7.3f-%.3f" "all registers" [llength $all] "" "" \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]

# The skew that the worst setup and hold paths see, read from their
# reports: the first clock network delay of a path is its launch, the
# second its capture.
line ""
foreach {kind delay} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -path_group clk -group_path_count 20 -format full
  set text [sta::redirect_string_end]
  set latencies [regexp -all -inline -line {^\s+([-\d.]+)\s+[-\d.]+\s+clock network delay \(propagated\)} $text]
  if {[llength $latencies] < 4} {
    fail "no $kind paths in the report"
  }
  set delays {}
  foreach {match delay_ns} $latencies {
    lappend delays $delay_ns
  }
  set worst_skew 0.0
  foreach {launch capture} $delays {
    if {abs($capture - $launch) > abs($worst_skew)} {
      set worst_skew [expr {$capture - $launch}]
    }
  }
  line [format "%-6s worst slack %7.3f, largest capture minus launch clock delay of the 20 worst paths %7.3f" \
    $kind [sta::worst_slack -$delay] $worst_skew]
}
close $channel
puts "tile_clock: PASS, [llength $all] registers"
