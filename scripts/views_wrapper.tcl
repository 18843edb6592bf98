# ----------------------------------------------------------------------------
# views_wrapper.tcl
# Block's LEF and Liberty placed and timed in a wrapper
# ----------------------------------------------------------------------------

source flow/platform.tcl
set views  $::env(VIEWS)
set work   $::env(WORK)
set corner $::env(CORNER)
set design jizera_sme
set_thread_count $::env(THREADS)
file mkdir $work

# Each view is named before it is read, so that a read error can be laid
# to its file.
proc read_view {command file} {
  puts "reading $file"
  $command $file
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_view read_lef $views/jizera_tile.lef
read_view read_lef $views/$design.lef

define_corners $corner
read_liberty [cell_lib $corner]
read_view read_liberty $views/jizera_tile_$corner.lib
read_view read_liberty $views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of the logical netlist: {direction range name} in the order declared
set channel [open $views/$design.v]
set netlist [read $channel]
close $channel
if {![regexp "module $design \\((.*?)\\);(.*?)\\n\\s*\\n" $netlist -> header declarations]} {
  error "no module $design in $views/$design.v"
}
set ports {}
set netlist_bits {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $declarations] {
  if {$range ne ""} {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend netlist_bits "$name\[$bit\]"
    }
  } else {
    lappend netlist_bits $name
  }
  lappend ports [list $direction $range $name]
}

set lef_bits {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    lappend lef_bits [$mterm getName]
  }
}

set liberty_bits {}
set iterator [[sta::find_liberty_cell $design] liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend liberty_bits [[$members next] name]
    }
    $members finish
  } elseif {[$port name] ni {VDD VSS}} {
    lappend liberty_bits [$port name]
  }
}
$iterator finish

set missing 0
foreach {view bits} [list "LEF $views/$design.lef" $lef_bits "Liberty $views/${design}_$corner.lib" $liberty_bits] {
  foreach bit $netlist_bits {
    if {$bit ni $bits} {
      puts "FAIL pin $bit of the netlist is missing from the $view"
      incr missing
    }
  }
  foreach bit $bits {
    if {$bit ni $netlist_bits} {
      puts "FAIL pin $bit of the $view is missing from the netlist"
      incr missing
    }
  }
}
puts "pins: [llength $netlist_bits] in the netlist, [llength $lef_bits] in the LEF, [llength $liberty_bits] in the Liberty"
if {$missing} {
  error "$missing pins differ between the views"
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

set names {}
set declarations {}
set connections {}
foreach port $ports {
  lassign $port direction range name
  lappend names $name
  lappend declarations "  $direction $range $name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $work/wrapper_$corner.v w]
puts $channel "module ${design}_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $work/wrapper_$corner.v
link_design ${design}_wrapper

# Floorplan
# The block is fixed with a margin of 40 rows on every side.
set master [[ord::get_db] findMaster $design]
set scale  [[ord::get_db_block] getDbUnitsPerMicron]
set margin [expr {40 * $row_height}]
set width  [expr {double([$master getWidth]) / $scale + 2 * $margin}]
set height [expr {double([$master getHeight]) / $scale + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $place_site
make_tracks

set block_instance [[ord::get_db_block] findInst u_block]
$block_instance setOrigin [expr {round($margin * $scale)}] [expr {round($margin * $scale)}]
$block_instance setPlacementStatus FIRM
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# The wrapper's wires are left ideal. The pin placer puts each port far from
# its block pin, and those wires would not be the chip's.

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The functional budgets of the SDC view count from the mean clock arrival
# at the block's registers, which the Liberty view gives in its comment.
# With propagated clocks the model's arcs count from the clock pin, so each
# budget moves by that arrival. Constraints on the block's inner cells and
# pins have no object here, and its derates are already in the arcs.
set channel [open $views/${design}_$corner.lib]
set library [read $channel]
close $channel
set arrival {}
foreach clock {clk cfg_clk} {
  if {![regexp "comment : \"\[^\"\]*\\m$clock (\[0-9.\]+)" $library -> time]} {
    error "no mean arrival of $clock in the comment of $views/${design}_$corner.lib"
  }
  dict set arrival $clock $time
}
puts "mean clock arrival at $corner: $arrival"

set channel [open $views/${design}_func.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set budgets {}
set dropped 0
set delayed {}
set held {}
set bounded {}
foreach line [split $text "\n"] {
  if {[regexp {^(set_input_delay|set_output_delay) ([0-9.-]+) -clock \[get_clocks \{(\S+)\}\](.*?)-reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
         $line -> command value clock before after]} {
    set shift [dict get $arrival $clock]
    if {$command eq "set_output_delay"} {
      set shift [expr {-$shift}]
    }
    lappend budgets [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command [expr {$value + $shift}] $clock $before $after]
    regexp {get_ports \{([^\}]+)\}} $after -> port
    lappend delayed $port
  } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_load|set_driving_cell|set_max_delay|set_false_path)} $line command]} {
    if {[regexp {get_cells|get_pins} $line]} {
      incr dropped
      continue
    }
    lappend budgets $line
    set ports [regexp -all -inline {get_ports \{[^\}]+\}} $line]
    foreach item $ports {
      set port [string range $item 11 end-1]
      if {$command eq "set_case_analysis"} {
        lappend held $port
      } elseif {$command eq "set_max_delay"} {
        lappend bounded $port
      }
    }
  } elseif {[regexp {^[a-z]} $line] && ![regexp {^(current_design|set_timing_derate)} $line]} {
    error "unexpected SDC command: $line"
  }
}
puts "budgets: [llength $budgets] constraints from ${design}_func.sdc, $dropped on inner objects left out"

# Liberty arcs of the block: {pin {{clock side} ...}}. A setup or recovery
# arc needs a setup check, a hold or removal arc a hold check, and a clock
# to output arc both.
set arcs {}
foreach arc_set [[sta::find_liberty_cell $design] timing_arc_sets] {
  if {[$arc_set from] eq "NULL"} {
    continue
  }
  set clock [[$arc_set from] name]
  set pin [[$arc_set to] name]
  switch -- [$arc_set role] {
    setup - recovery { set sides setup }
    hold - removal   { set sides hold }
    default          { set sides {setup hold} }
  }
  foreach side $sides {
    dict lappend arcs $pin [list $clock $side]
  }
}

# The resets have no input delay in the SDC, only a bound on the delay from
# their port, so each gets an input delay of 0 ns against the clock of its
# arc. The bound then sets its check.
foreach port [lsort -unique $bounded] {
  if {$port ni $delayed && [dict exists $arcs $port]} {
    foreach clock [lsort -unique [lmap arc [dict get $arcs $port] {lindex $arc 0}]] {
      lappend budgets "set_input_delay 0.0000 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
      puts "NOTE $port has only a bound from the port in the SDC, and gets an input delay of 0 ns against $clock"
    }
  }
}

set channel [open $work/budgets_$corner.sdc w]
puts $channel [join $budgets "\n"]
close $channel

sta::redirect_string_begin
read_sdc $work/budgets_$corner.sdc
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp -line {^(Warning|Error).*} $log line]} {
  error "reading the budgets: $line"
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# Every port whose block pin has a Liberty arc must reach a timing check,
# unless the mode holds it constant. Pins without an arc are listed.
set failures 0
set without_arc {}
set worst {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk cfg_clk}} {
    continue
  }
  if {![dict exists $arcs $name]} {
    lappend without_arc $name
    continue
  }
  if {$name in $held} {
    puts "NOTE $name has arcs and is held constant in functional mode"
    continue
  }
  set direction [get_property $port direction]
  set sides [lsort -unique [lmap arc [dict get $arcs $name] {lindex $arc 1}]]
  foreach {side delay} {setup max hold min} {
    if {$side ni $sides} {
      continue
    }
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -unconstrained -path_delay $delay -group_path_count 4]
    } else {
      set ends [find_timing_paths -to $port -unconstrained -path_delay $delay -group_path_count 4]
    }
    set checked 0
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      incr checked
      set slack [get_property $end slack]
      if {![dict exists $worst "$direction $side"] || $slack < [lindex [dict get $worst "$direction $side"] 0]} {
        dict set worst "$direction $side" [list $slack $name]
      }
    }
    if {!$checked} {
      puts "FAIL unconstrained $side arc at $name"
      incr failures
    }
  }
}

puts "NOTE pins without an arc in the Liberty view: [lsort -dictionary $without_arc]"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack name
  puts [format "SLACK %-5s %-13s %8.3f ns at %s" $corner $key $slack $name]
}
puts "wrapper: [llength [get_ports *]] ports, [dict size $arcs] block pins with arcs, $failures unconstrained"
if {$failures} {
  error "$failures unconstrained arcs"
}
puts "views_wrapper: done"
