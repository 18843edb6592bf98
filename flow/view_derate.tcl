# ----------------------------------------------------------------------------
# view_derate.tcl
# Derates of a level's own constraints in the setup and hold values of its
# Liberty view
# ----------------------------------------------------------------------------

# write_timing_model leaves the derates of a level's constraints out of its
# setup and hold values, each the difference between the data path behind
# a pin and the clock path of the register that takes it. A parent's
# derates reach the view's delay arcs (clock to output) but no check value,
# since no -cell_check derate is set, so a long path behind a pin is timed
# short by 5% of both paths. In run P28 the top's sign-off met rst_n into
# u_tile2 by 0.147 ns, on 2.77 ns of the tile's reset tree and 1.68 ns of
# its clock tree, where the flat timing missed the same path by 0.056 ns.
# Each setup and hold value of a view is therefore raised by what the
# derates change at its pin and edge: the pin's worst slack without them
# less the one with them, net of the change that they make to the arrival
# at the reference pin of the pin's input delay. The session that calls
# these procedures has written its view, and is left without derates.

# {pin timing_type edge} -> shift in ns, for every data input and edge
# with a timed path
proc derate_shifts {} {
  # The reference pin of each clock's port budgets (at_mean_arrival)
  set references [dict create]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "view_derate: two reference pins of clock $clock"
    }
    dict set references $clock $pin
  }
  if {![dict size $references]} {
    error "view_derate: no reference pin of the input delays"
  }
  set inputs [all_inputs -no_clocks]
  set timings {}
  foreach pass {derated plain} {
    if {$pass eq "plain"} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    set timing [dict create]
    dict for {clock pin} $references {
      dict set timing [list reference $clock setup_rising] [get_property $pin arrival_max_rise]
      dict set timing [list reference $clock hold_rising] [get_property $pin arrival_min_rise]
    }
    foreach port $inputs {
      foreach edge {rise fall} {
        dict set timing [list [get_full_name $port] setup_rising $edge] [get_property $port slack_max_$edge]
        dict set timing [list [get_full_name $port] hold_rising $edge] [get_property $port slack_min_$edge]
      }
    }
    lappend timings $timing
  }
  lassign $timings derated plain
  # The clock of each port's budget, where there is more than one
  set port_clocks [dict create]
  if {[dict size $references] == 1} {
    set only [lindex [dict keys $references] 0]
  } else {
    set only ""
    foreach port $inputs {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        dict set port_clocks [get_full_name $port] [get_name [get_property [lindex $ends 0] startpoint_clock]]
      }
    }
  }
  # Setup: the value is T - uncertainty - reference arrival - input delay
  # - slack. Hold: reference arrival + input delay - uncertainty - slack.
  set shifts [dict create]
  dict for {key slack} $derated {
    if {[lindex $key 0] eq "reference"} continue
    lassign $key pin type edge
    set other [dict get $plain $key]
    if {$slack eq "INF" && $other eq "INF"} continue
    if {$slack eq "INF" || $other eq "INF"} {
      error "view_derate: $pin $type $edge is timed in only one of the derated and plain passes"
    }
    set clock $only
    if {$clock eq ""} {
      if {![dict exists $port_clocks $pin]} {
        error "view_derate: no clock found for the input delay of $pin"
      }
      set clock [dict get $port_clocks $pin]
    }
    if {![dict exists $references $clock]} {
      error "view_derate: $pin is timed from clock $clock, which has no reference pin"
    }
    set reference_derated [dict get $derated [list reference $clock $type]]
    set reference_plain [dict get $plain [list reference $clock $type]]
    if {$type eq "setup_rising"} {
      set reference_shift [expr {$reference_plain - $reference_derated}]
    } else {
      set reference_shift [expr {$reference_derated - $reference_plain}]
    }
    dict set shifts $key [expr {$other - $slack + $reference_shift}]
  }
  return $shifts
}

# Adds each pin's shift to the scalar setup and hold values of a view
proc add_shifts {file shifts} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set pin ""
  set type ""
  set edge ""
  set added 0
  set largest {-1 ""}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)\s*\{} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent value]} {
      set key [list $pin $type $edge]
      if {![dict exists $shifts $key]} {
        error "view_derate: no derate shift for the $type $edge value of $pin in $file"
      }
      set shift [dict get $shifts $key]
      set line [format {%svalues("%.5f");} $indent [expr {$value + $shift}]]
      if {$shift > [lindex $largest 0]} {
        set largest [list $shift "$pin $type $edge"]
      }
      incr added
      set edge ""
    }
    lappend result $line
  }
  if {!$added} {
    error "view_derate: no scalar setup or hold value in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "view_derate: derate shifts added to $added setup and hold values of $file, the largest [format %.4f [lindex $largest 0]] ns at [lindex $largest 1]"
}
