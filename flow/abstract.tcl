# ----------------------------------------------------------------------------
# abstract.tcl
# Timing and physical views of the tile
# ----------------------------------------------------------------------------

# Runs once for each corner. With several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold
# misses at the top.
#
# SOURCE names the database. "final" gives the views that sign-off reads at
# the top, from the routed tile and its extracted wires. "cts" gives the
# early views from the tile's clock tree, with estimated wires, on which the
# top is laid out while the tile is routed: its pins and outline are fixed
# at the floorplan, and its insertion delay is known once the tree exists.

source flow/open.tcl
set source $::env(SOURCE)
read_db $out/$source.odb

set ::abstract_view 1
set ::clock_tree_built 1
# A session with INPUT_SLEW set writes one point of the input slew tables
# below, with that edge at every data input in place of the driving cell.
if {[info exists ::env(INPUT_SLEW)]} {
  set ::abstract_input_slew $::env(INPUT_SLEW)
}
read_constraints flow/constraints/$design.sdc
source flow/wire_rc.tcl

set corner [lindex $corners 0]
if {$source eq "final"} {
  # Extracted wires of this corner, as sign-off extracts them
  read_spef $out/final_$corner.spef
  set views $out/abstract
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
  estimate_parasitics -placement
  set views $out/abstract_$source
}

file mkdir $views

# Variation inside the view (flow/view_derate.tcl)
# The early views from the clock tree, which place the top, are written
# without the derate shifts.
source flow/view_derate.tcl

if {[info exists ::abstract_input_slew]} {
  set point $views/slews/${design}_${corner}_$::abstract_input_slew.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $point
  puts "abstract: wrote $point at $::abstract_input_slew ns of input slew"
  if {$source eq "final"} {
    add_shifts $point [derate_shifts]
  }
  exit 0
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Input slew tables
# write_timing_model gives each input pin one setup and one hold value,
# found at the edge that the tile's constraints give its pins (a buf_4,
# about 0.035 ns). The first cell behind a pin is slower behind a slower
# edge: in run P23 the shift hold gate behind u_tile3's scan_in[3] took
# 1.145 ns behind 0.51 ns of slew, which 700 um of the top's Metal3 gave
# it, against 0.695 ns in the tile's own run, and the flat timing missed
# setup there by 0.346 ns where the top's sign-off met it by 0.102 ns.
# The view is therefore written once more for each slew of input_slews_ns,
# each in a session of its own (the constraints set the driving cell, which
# no later command takes back), and every setup and hold value of the view
# becomes a table over the constrained pin's transition, so that the top's
# timing reads the tile's cost of the edge that the top gives each pin.
# Beyond the last point the timer extends the table linearly.
set input_slews_ns {0.02 0.06 0.15 0.3 0.6 1.2}

# {pin timing_type edge} -> value of every setup and hold value in a view
proc constraint_values {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set values [dict create]
  set pin ""
  set type ""
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)\s*\{} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^\s*values\("([-0-9.eE]+)"\);} $line -> value]} {
      if {$type ni {setup_rising hold_rising}} {
        error "abstract: constraint of type '$type' on $pin in $file"
      }
      dict set values [list $pin $type $edge] $value
      set edge ""
    }
  }
  if {![dict size $values]} {
    error "abstract: no setup or hold value in $file"
  }
  return $values
}

# Replaces each scalar setup and hold value of the view with a table over
# the slews, from the views written at each slew
proc write_slew_tables {file slews points} {
  set tables [lmap point $points {constraint_values $point}]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set index [join [lmap slew $slews {format %.5f $slew}] ", "]
  set result {}
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  set widest {0 "" ""}
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      lappend result "  lu_table_template(input_slew) \{"
      lappend result "    variable_1 : constrained_pin_transition;"
      lappend result "    index_1(\"$index\");"
      lappend result "  \}"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(\s*\{.*)$} $line -> indent edge rest]} {
      set line "$indent${edge}_constraint(input_slew)$rest"
    } elseif {$edge ne "" && [regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent value]} {
      set key [list $pin $type $edge]
      set row {}
      foreach table $tables point $points {
        if {![dict exists $table $key]} {
          error "abstract: no $type $edge value for $pin in $point"
        }
        lappend row [dict get $table $key]
      }
      lappend result "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[join $row {, }]\");"
      set spread [expr {[lindex $row end] - [lindex $row 0]}]
      if {$type eq "setup_rising" && $spread > [lindex $widest 0]} {
        set widest [list $spread $pin $row]
      }
      incr replaced
      set edge ""
    }
    lappend result $line
  }
  if {!$replaced} {
    error "abstract: no scalar setup or hold value in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "abstract: $replaced setup and hold values of $file made tables over [llength $slews] input slews"
  puts "abstract: widest setup table at [lindex $widest 1]: [lindex $widest 2] ns"
}

# One session for each slew, side by side, each on one thread
file delete -force $views/slews
file mkdir $views/slews
set jobs {}
foreach slew $input_slews_ns {
  set log $views/slews/${corner}_$slew.log
  lappend jobs "(INPUT_SLEW=$slew THREADS=1 [info nameofexecutable] -no_init -exit flow/abstract.tcl\
    > $log 2>&1; echo \$? > $views/slews/${corner}_$slew.status) &"
}
exec sh -c "[join $jobs "\n"]\nwait"
set points {}
foreach slew $input_slews_ns {
  set status none
  if {[file exists $views/slews/${corner}_$slew.status]} {
    set channel [open $views/slews/${corner}_$slew.status]
    set status [string trim [read $channel]]
    close $channel
  }
  if {$status ne "0"} {
    error "abstract: the session at $slew ns of input slew ended with status $status, see $views/slews/${corner}_$slew.log"
  }
  lappend points $views/slews/${design}_${corner}_$slew.lib
}
write_slew_tables $views/${design}_$corner.lib $input_slews_ns $points

# Input slew limit
# Each data input of the view can carry a max_transition of
# tile_input_slew_ns, which the top's electrical repair keeps and the top's
# sign-off checks. With 0.15 ns (run P25) the top's placement put 6,378
# repair buffers against 5,680, its first detailed route left 102 antenna
# nets and took two further rounds, and the detailed route of its first
# repair round still held over 5,000 violations after four iterations, so
# the run was stopped. The limit is off (0); the slew tables above carry
# the cost of a slow edge instead.
set tile_input_slew_ns 0
proc limit_input_slew {file limit} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set limited 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    lappend result $line
    # A data input loads a cell; the supply pins and the unused inputs
    # have no capacitance, and the clock pin has its own tree
    if {[regexp {^\s*pin\("[^"]+"\)\s*\{\s*$} $line]
        && [regexp {^\s*direction : input;\s*$} [lindex $lines [expr {$index + 1}]]]
        && [regexp {^\s*capacitance : ([0-9.]+);\s*$} [lindex $lines [expr {$index + 2}]] -> load]
        && $load > 0} {
      incr index
      lappend result [lindex $lines $index]
      lappend result [format "      max_transition : %.4f;" $limit]
      incr limited
    }
  }
  if {!$limited} {
    error "abstract: no input pin found in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "abstract: max_transition $limit ns on $limited input pins of $file"
}
if {$tile_input_slew_ns > 0} {
  limit_input_slew $views/${design}_$corner.lib $tile_input_slew_ns
} else {
  puts "abstract: no slew limit on the input pins of $views/${design}_$corner.lib"
}

# The physical view blocks every routing layer of the tile over its whole
# outline, whatever the database holds yet, so that the early and the final
# views have the same outline, pins and obstructions. The obstructions are
# made in this session only.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach name [list Metal1 Metal2 Metal3 Metal4 Metal5] {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Antenna areas
  # write_abstract_lef gives no antenna values, so the top's antenna check
  # would see no gate behind the tile's inputs. They are summed here from
  # the kit's cell LEF over the cells that each pin's net reaches.
  source flow/abstract_antenna.tcl
  set cell_areas [read_antenna_areas [list $cell_lef]]
  write_antenna_areas $views/$design.lef [block_antenna_areas $cell_areas]
}
