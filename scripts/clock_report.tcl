# ----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew across the top and its tiles
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "clock_report: FAIL, $message"
  exit 1
}

set start [clock seconds]
set database $::env(DB)
if {![file exists $database]} {
  fail "missing $database"
}

# The tile's figures come from the Liberty views that the top is timed with.
source flow/platform.tcl
source flow/$::env(DESIGN).tcl
foreach corner {slow fast} {
  foreach file [dict get $block_libs $corner] {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
}

source flow/open.tcl
source flow/top_clock.tcl
read_db $database
set ::clock_tree_built 1
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

set channel [open $reports/clock.txt w]
proc line {text} {
  puts $::channel $text
  puts $text
}

proc figures {values} {
  return [format "%7.3f %7.3f %7.3f" {*}[spread $values]]
}

# Registers whose data pin (D for an input, Q for an output) is on a port's
# net, through the port buffers and hold delay cells between them
proc port_registers {net registers pin} {
  set plain {}
  foreach name [dict keys $registers] {
    dict set plain [string map {\\ {}} $name] $name
  }
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $plain $name]} {
        if {[[$iterm getMTerm] getName] eq $pin} {
          lappend found [dict get $plain $name]
        }
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failed [catch {
  line "Clock structure of $design from $database"
  line "Rising clk edge, propagated, midway between early and late arrival, in ns."
  line "Wires are placement estimates. A tile's registers arrive at its clk pin plus"
  line "the clock tree path of its Liberty view: min and max as the view gives them,"
  line "mean taken midway between the two."

  set block [ord::get_db_block]
  set registers [top_register_pins]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      foreach name {A_CLK B_CLK} {
        if {[$inst findITerm $name] ne "NULL"} {
          lappend srams [$inst getName]/$name
        }
      }
    }
  }
  set srams [lsort $srams]
  set tiles [lmap tile [find_tiles] {$tile getName}]
  set partners {}
  foreach tile $tiles {
    set found [tile_partners [get_cells $tile] $registers]
    if {![llength $found]} {
      error "no top register launches into or captures from $tile"
    }
    dict set partners $tile $found
  }

  foreach corner {slow fast} {
    lassign [tile_insertion $corner] low high file
    line ""
    line "== $corner corner, tile views $file"
    line ""
    line [format "%-34s %5s %7s %7s %7s" "top registers" count min mean max]
    line [format "%-34s %5d %s" clk [dict size $registers] \
      [figures [lmap pin [dict values $registers] {clock_arrival $pin $corner}]]]

    # Port registers: those that a port's net reaches directly
    line ""
    line [format "%-34s %5s %7s %7s %7s" "port registers" count min mean max]
    foreach {label pattern pin} {"result outputs" result_* Q "hit inputs" hit* D "seed and run-control inputs" {seed_* run_hold} D} {
      set pins {}
      foreach port [get_ports $pattern] {
        foreach name [port_registers [[sta::sta_to_db_port $port] getNet] $registers $pin] {
          lappend pins [dict get $registers $name]
        }
      }
      if {![llength $pins]} {
        error "no registers at the ports $pattern"
      }
      line [format "%-34s %5d %s" $label [llength $pins] [figures [lmap pin $pins {clock_arrival $pin $corner}]]]
    }

    line ""
    line [format "%-34s %7s  %-8s %5s %7s %7s %7s %7s" "SRAM clock pin" arrival against count min mean max offset]
    foreach name $srams {
      set pin [get_pins $name]
      set arrival [clock_arrival $pin $corner]
      lassign [sram_reference $pin $registers] kind references
      set values [lmap reference $references {clock_arrival $reference $corner}]
      line [format "%-34s %7.3f  %-8s %5d %s %+7.3f" $name $arrival $kind [llength $references] \
        [figures $values] [expr {$arrival - [lindex [spread $values] 1]}]]
    }

    line ""
    line [format "%-8s %7s  %-23s  %-23s  %-27s" tile tap "tile registers" "partner registers" "skew, tile less partner"]
    line [format "%-8s %7s  %7s %7s %7s  %5s %5s %5s %5s  %8s %8s %8s" "" "" min mean max count min mean max mean latest earliest]
    foreach tile $tiles {
      set tap [clock_arrival [get_pins $tile/clk] $corner]
      set tile_low  [expr {$tap + $low}]
      set tile_mean [expr {$tap + ($low + $high) / 2.0}]
      set tile_high [expr {$tap + $high}]
      set values [lmap pin [dict get $partners $tile] {clock_arrival $pin $corner}]
      lassign [spread $values] partner_low partner_mean partner_high
      line [format "%-8s %7.3f  %7.3f %7.3f %7.3f  %5d %5.3f %5.3f %5.3f  %+8.3f %+8.3f %+8.3f" \
        $tile $tap $tile_low $tile_mean $tile_high [llength $values] $partner_low $partner_mean $partner_high \
        [expr {$tile_mean - $partner_mean}] [expr {$tile_high - $partner_low}] [expr {$tile_low - $partner_high}]]
    }
  }

  # Electrical limits of every clock net, over both corners
  set nets [clock_nets]
  set widest 0
  set violations 0
  foreach net $nets {
    set widest [expr {max($widest, [load_count $net])}]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -net [sta_net $net] -violators
    if {[string trim [sta::redirect_string_end]] ne ""} {
      incr violations
    }
  }
  set sinks [concat [lmap name $srams {get_pins $name}] [lmap tile $tiles {get_pins $tile/clk}]]
  set slews [lmap pin $sinks {get_property $pin slew_max}]
  line ""
  line [format "%d clock nets, widest fanout %d, %d nets over a Liberty limit" [llength $nets] $widest $violations]
  line [format "worst slew at an SRAM or tile clock pin %.3f ns" [tcl::mathfunc::max {*}$slews]]
} message]

if {$failed} {
  close $channel
  fail $message
}
line [format "run time %d s" [expr {[clock seconds] - $start}]]
close $channel
