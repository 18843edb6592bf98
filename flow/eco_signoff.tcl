# ----------------------------------------------------------------------------
# eco_signoff.tcl
# Last repairs on a routed level, judged one corner at a time as at sign-off
# ----------------------------------------------------------------------------

# The repair rounds time a level with the slow and fast corners loaded, so
# the port reference of the SDC (the register nearest the mean clock
# arrival at every loaded corner) is not the one that sign-off picks with
# one corner loaded. In run P22 the final stage read +0.080 ns on the scan
# input scan_in[23] into u_tile3 and sign-off -0.033 ns; the flow read
# -0.096 ns on the same database once the slow corner was loaded alone and
# the functional SDC read after the extracted wires.
#
# This stage therefore runs in sessions of one corner, with the level's
# functional SDC read after its SPEF:
#   ECO_SIGNOFF_STEP=survey, at the typical corner: lists the register clock
#     pins over the clock slew goal, which sign-off judges at that corner;
#   ECO_SIGNOFF_STEP=repair, at the slow corner:
#     1. a clock buffer at each group of nearby listed clock pins on one
#        net;
#     2. port registers whose clock arrival lies further than
#        eco_port_band_ns from the mean: the clock buffers on an early
#        register's clock path get a buffer chain at its pin, and the
#        weak clock buffers on a late one's path are sized up;
#     3. the driver of every tile input pin whose edge is slower than
#        eco_tile_pin_slew_ns sized up, where it is a buffer;
#     4. setup repair by sizing only, to eco_setup_margin_ns, so that every
#        change is judged on the extracted wires (an inserted buffer's nets
#        have none, EST-0027);
#     5. buffers ahead of the clock tap of a tile whose inputs miss the
#        margin while its outputs have slack to spare;
#     6. the repeater chains into tile input pins that still miss the
#        margin rebuilt from inverters;
#     7. a diode beside each hard block pin, and each gate that a block
#        drives, that has lost its own;
#     8. legalization of the changed cells, an incremental route, antenna
#        rounds until the checker finds no net, fill.
#
# With ECO_STAGE=eco_clock the same steps but 2 to 6 run again on the
# database and extraction that the stage above wrote: the survey, the clock
# buffers of step 1, the diodes of step 7 and step 8.

source flow/open.tcl

set step repair
if {[info exists ::env(ECO_SIGNOFF_STEP)]} {
  set step $::env(ECO_SIGNOFF_STEP)
}
if {[llength $corners] != 1} {
  error "eco_signoff: one corner a session, not {$corners}"
}
set corner [lindex $corners 0]

# The stage that the session serves. eco_signoff repairs the database of the
# second repair round. eco_clock repeats the clock slew step alone on
# eco_signoff's own extraction, since that stage's route can raise a clock
# net's coupling after its survey: in run P30 the inverter step rerouted the
# scan input chain net2214 beside a result merge clock net for 770 um,
# which added 62 fF of coupling and took four clock pins from 120 to 154 ps
# of slew at the typical corner, over the goal.
set stage eco_signoff
set input eco_wires
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
}
if {$stage eq "eco_clock"} {
  set input eco_signoff
} elseif {$stage ne "eco_signoff"} {
  error "eco_signoff: unknown stage $stage"
}

read_db $out/$input.odb
set ::clock_tree_built 1
source flow/wire_rc.tcl
read_spef -corner $corner $out/$input\_$corner.spef
read_constraints flow/constraints/$design\_func.sdc
# The flow's margin on the tile scan inputs for the flat timing
read_constraints flow/constraints/$design\_flat_margin.sdc

# Goals of the specification's clock rules, with a margin for the router
set eco_clock_slew_ns   0.145
set eco_port_band_ns    0.40
set eco_port_target_ns  0.30
set eco_setup_margin_ns 0.10
set eco_antenna_rounds  8
set eco_clock_buffer    sg13g2_buf_8
set eco_delay_buffer    sg13g2_buf_2
set eco_strong_clock    sg13g2_buf_16
set eco_weak_slew_ns    0.15
# Off (0) while the tile's view carries no input slew limit (flow/abstract.tcl)
set eco_tile_pin_slew_ns 0
set eco_tile_pin_driver  sg13g2_buf_16

set block [ord::get_db_block]
set slew_list $reports/$stage\_clock_slew.txt

proc inst_of {pin} {
  return [sta::get_full_name [$pin instance]]
}

# ----------------------------------------------------------------------------
# Survey: clock pins over the slew goal at the typical corner
# ----------------------------------------------------------------------------

if {$step eq "survey"} {
  set channel [open $slew_list w]
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $eco_clock_slew_ns} {
      set iterm [sta::sta_to_db_pin $pin]
      puts $channel [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.4f $slew]]
      incr count
    }
  }
  close $channel
  puts "eco_signoff: $count register clock pins over $eco_clock_slew_ns ns of slew at the $corner corner"
  exit
}
if {$step ne "repair"} {
  error "eco_signoff: unknown step $step"
}
if {![file exists $slew_list]} {
  error "eco_signoff: no survey $slew_list from the typical corner"
}

# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
if {[info exists eco_dont_use]} {
  set_dont_use [get_lib_cells [lmap cell $eco_dont_use {string cat */ $cell}]]
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc print_slack {label} {
  puts [format "eco_signoff: %-12s %s setup worst %8.3f ns, total %9.3f ns; hold worst %8.3f ns" $label \
    $::corner [expr {[sta::worst_slack_scene $::corner max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $::corner max] * 1e9}] \
    [expr {[sta::worst_slack_scene $::corner min] * 1e9}]]
}
print_slack extracted

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $cells
}
set cells_before [cell_snapshot]
set changed_nets [dict create]
proc mark_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::changed_nets [$net getName] $net
  }
}

drop_nondefault_rules
remove_fillers
global_route -start_incremental

# A buffer whose output takes the given pins off their net, placed at xy
set eco_index 0
proc buffer_pins {master iterms x y prefix} {
  # The clock stage runs on a database that has the first stage's names
  while {[$::block findInst ${prefix}_$::eco_index] ne "NULL" || [$::block findNet ${prefix}_net_$::eco_index] ne "NULL"} {
    incr ::eco_index
  }
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${prefix}_$::eco_index]
  set output [odb::dbNet_create $::block ${prefix}_net_$::eco_index]
  $output setSigType [$net getSigType]
  incr ::eco_index
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  mark_net $net
  mark_net $output
  return $buffer
}

# ----------------------------------------------------------------------------
# 1. Clock slew
# ----------------------------------------------------------------------------

set slow_pins [dict create]
set channel [open $slew_list]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name mterm slew
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_signoff: no instance $name from the survey"
  }
  set iterm [$inst findITerm $mterm]
  dict lappend slow_pins [[$iterm getNet] getName] $iterm
}
close $channel

# The slow pins of one net are grouped by distance, pins within
# eco_clock_group_um of a group's member joining it, and each group gets a
# buffer at its centre. One buffer for all slow pins of a net served two
# groups 430 um apart in run P27 and stood beside one of them, so the other
# hung on 400 um of wire (202.8 ps of slew at sign-off).
set eco_clock_group_um 100

proc distance_groups {iterms limit} {
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [[$member getInst] getLocation] mx my
        if {abs($mx - $x) + abs($my - $y) <= $limit} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [concat $joined [list $iterm]]]
  }
  return $groups
}

set clock_buffers 0
set hold_cells 0
set eco_hold_cell sg13g2_dlygate4sd1_1
set dbu [$block getDbUnitsPerMicron]
dict for {name iterms} $slow_pins {
  set groups [distance_groups $iterms [expr {$eco_clock_group_um * $dbu}]]
  foreach group $groups {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $group]
    buffer_pins $eco_clock_buffer $group [expr {$sx / $count}] [expr {$sy / $count}] eco_clock_slew
    incr clock_buffers

    # The new buffer delays the clock of its registers, and this session
    # does not time hold at the fast corner. In run P28 a register whose data
    # input comes from an input port (reg_wdata[14] into access_wdata[14],
    # -0.041 ns in a trial) and one whose scan input comes from a register
    # outside the group (access_wdata[1] into access_wdata[13], -0.024 ns at
    # sign-off) missed hold there. Each such pin gets a delay cell. The
    # register port's inputs have a budget of 10 ns in a period of 25 ns,
    # and a scan input a whole period, which the cell does not approach.
    set members [lmap iterm $group {[$iterm getInst] getName}]
    foreach iterm $group {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {[$inst findITerm D] ne "NULL" && [loads_input_port [$inst getName]]} {
        buffer_pins $eco_hold_cell [list [$inst findITerm D]] $x $y eco_clock_hold
        incr hold_cells
      }
      set scan [$inst findITerm SCD]
      if {$scan ne "NULL" && [$scan getNet] ne "NULL"} {
        set source ""
        foreach other [[$scan getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set source [[$other getInst] getName]
          }
        }
        if {$source ni $members} {
          buffer_pins $eco_hold_cell [list $scan] $x $y eco_clock_hold
          incr hold_cells
        }
      }
    }
  }
  puts "eco_signoff: [llength $iterms] clock pins of $name in [llength $groups] groups, each behind a buffer of its own"
}
puts "eco_signoff: $hold_cells delay cells at the data pins of port registers behind a new clock buffer"

# Steps 2 to 6 belong to the sign-off repair stage alone; the clock stage
# repeats step 1 and the diodes.
if {$stage eq "eco_signoff"} {

# ----------------------------------------------------------------------------
# 2. Port registers near the mean clock arrival
# ----------------------------------------------------------------------------

# Registers of each clock with a timed path from an input or to an output
proc port_registers {} {
  set found [dict create]
  set registers [dict create]
  foreach clock [sta::all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict set registers [inst_of $pin] [list $name $pin [[sta::sta_to_db_inst [$pin instance]] getName]]
    }
  }
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set inst [[get_property $path endpoint] instance]
    if {$inst ne "NULL" && [dict exists $registers [sta::get_full_name $inst]]} {
      dict set found [sta::get_full_name $inst] [dict get $registers [sta::get_full_name $inst]]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set inst [[get_property $path startpoint] instance]
    if {$inst ne "NULL" && [dict exists $registers [sta::get_full_name $inst]]} {
      dict set found [sta::get_full_name $inst] [dict get $registers [sta::get_full_name $inst]]
    }
  }
  return $found
}

# {register offset} of the port registers outside the band, offset in ns
proc port_offsets {registers band} {
  set means [dict create]
  foreach clock [sta::all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins clock_means
    if {[dict size $clock_means]} {
      dict set means $name [dict get $clock_means $::corner]
      foreach pin [dict keys $pins] {
        dict set ::arrivals [inst_of $pin] [dict get $pins $pin $::corner]
      }
    }
  }
  set outside {}
  dict for {name entry} $registers {
    lassign $entry clock pin
    set offset [expr {([dict get $::arrivals $name] - [dict get $means $clock]) * 1e9}]
    if {abs($offset) > $band} {
      lappend outside [list $name $offset]
    }
  }
  return $outside
}

set arrivals [dict create]
set registers [port_registers]
set outside [port_offsets $registers $eco_port_band_ns]
puts "eco_signoff: [dict size $registers] port registers, [llength $outside] of them over $eco_port_band_ns ns from the mean"

# Clock buffers on the clock path of a register, from its pin to the root
proc clock_path_buffers {inst} {
  set buffers {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

set delayed 0
set sized 0
foreach entry $outside {
  lassign $entry name offset
  set inst [$block findInst [lindex [dict get $registers $name] 2]]
  if {$inst eq "NULL"} {
    error "eco_signoff: no instance for the register $name"
  }
  if {$offset < 0} {
    # Early: a chain of small buffers at the clock pin, one at a time,
    # until the register is within the target of the mean
    for {set stage 0} {$stage < 6 && $offset < -$eco_port_target_ns} {incr stage} {
      lassign [$inst getLocation] x y
      buffer_pins $eco_delay_buffer [list [$inst findITerm CLK]] $x $y eco_clock_delay
      incr delayed
      set offset [lindex [lsearch -exact -inline -index 0 [port_offsets [dict create $name [dict get $registers $name]] 0] $name] 1]
    }
  } else {
    # Late: every weak clock buffer on its path with a slow output is sized up
    foreach buffer [clock_path_buffers $inst] {
      set pin [get_pins -quiet "[$buffer getName]/X"]
      if {$pin eq ""} {
        error "eco_signoff: the timer has no pin [$buffer getName]/X"
      }
      if {[[$buffer getMaster] getName] ne $eco_strong_clock && [get_property $pin slew_max] > $eco_weak_slew_ns} {
        puts "eco_signoff: [$buffer getName] ([[$buffer getMaster] getName]) sized up on the clock path of $name"
        $buffer swapMaster [[ord::get_db] findMaster $eco_strong_clock]
        foreach iterm [$buffer getITerms] {
          mark_net [$iterm getNet]
        }
        incr sized
      }
    }
  }
}
set outside [port_offsets $registers $eco_port_band_ns]
foreach entry $outside {
  puts [format "eco_signoff: port register %s still %.3f ns from the mean" {*}$entry]
}
puts "eco_signoff: $delayed delay buffers at early port registers' clock pins, $sized clock buffers sized up"
print_slack clocks

# ----------------------------------------------------------------------------
# 3. Slew at the tile inputs
# ----------------------------------------------------------------------------

# The tile's Liberty view gives each input pin one setup and one hold value,
# written with a buf_4 at the pin (the tile's constraints), so a slower edge
# at a tile pin costs the tile's first cell delay that the view does not
# show. In run P23 the shift hold gate behind u_tile3's scan_in[3]
# (sg13g2_dlygate4sd3_1) took 1.145 ns behind 0.51 ns of slew at the pin,
# which 700 um of Metal3 from a buf_4 gave it, against 0.695 ns in the
# tile's own run; the flat timing missed setup there by 0.346 ns where the
# level's sign-off met it by 0.102 ns. With a slew limit in the tile's
# view (flow/abstract.tcl), which the electrical repair of every stage keeps
# on its own wires, this step, on the extracted wires, sizes the driver of
# every tile input pin slower than eco_tile_pin_slew_ns, a tenth under the
# view's limit, up to eco_tile_pin_driver where it is a buffer, which keeps
# the extracted wires valid; a pin that stays slower is listed in the
# stage's report. The step is off (eco_tile_pin_slew_ns 0) while the view
# has no limit: against P23's slews it would resize dozens of drivers
# that nothing bounded before.
proc slow_tile_pins {} {
  set found {}
  set tiles [get_cells -quiet -filter "ref_name == jizera_tile" *]
  if {![llength $tiles]} {
    error "eco_signoff: no tile instance in the timer"
  }
  foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::eco_tile_pin_slew_ns} {
      lappend found [list [get_full_name $pin] [sta::sta_to_db_pin $pin] $slew]
    }
  }
  return $found
}

set tile_pins_slow {}
if {$eco_tile_pin_slew_ns > 0} {
  set tile_pins_slow [slow_tile_pins]
}
set tile_drivers_sized 0
foreach entry $tile_pins_slow {
  lassign $entry name iterm slew
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    puts [format "eco_signoff: tile pin %s at %.3f ns of slew has no cell driving it" $name $slew]
    continue
  }
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    puts [format "eco_signoff: tile pin %s at %.3f ns of slew is driven by %s (%s), not a buffer" \
      $name $slew [$driver getName] $master]
    continue
  }
  if {$master ne $eco_tile_pin_driver} {
    puts [format "eco_signoff: %s (%s) sized up for tile pin %s at %.3f ns of slew" [$driver getName] $master $name $slew]
    $driver swapMaster [[ord::get_db] findMaster $eco_tile_pin_driver]
    foreach driver_iterm [$driver getITerms] {
      mark_net [$driver_iterm getNet]
    }
    incr tile_drivers_sized
  }
}
set tile_pins_left {}
if {$eco_tile_pin_slew_ns > 0} {
  set tile_pins_left [slow_tile_pins]
}
foreach entry $tile_pins_left {
  puts [format "eco_signoff: tile pin %s still at %.3f ns of slew" [lindex $entry 0] [lindex $entry 2]]
}
if {$eco_tile_pin_slew_ns > 0} {
  puts "eco_signoff: [llength $tile_pins_slow] tile input pins over $eco_tile_pin_slew_ns ns of slew,\
    $tile_drivers_sized drivers sized up, [llength $tile_pins_left] pins left over it"
} else {
  puts "eco_signoff: tile input slew step off"
}
print_slack tile_pins

# ----------------------------------------------------------------------------
# 4. Setup by sizing
# ----------------------------------------------------------------------------

if {[sta::worst_slack_scene $corner max] * 1e9 < $eco_setup_margin_ns} {
  repair_timing -setup -setup_margin $eco_setup_margin_ns -sequence sizeup -verbose
}
print_slack sized
sta::redirect_file_begin $reports/$stage\_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# ----------------------------------------------------------------------------
# 5. Clock delay at a tile
# ----------------------------------------------------------------------------

# Each tile's setup and hold values count from its clock pin, which a tap
# of the top's tree drives. Where a tile's inputs miss the margin and its
# outputs have slack to spare, buffers go ahead of that tap one at a time,
# so that the tile's registers are clocked later, while the tile's worst
# input path is under the margin, its worst output path would keep
# eco_tile_clock_room_ns over the margin after one more buffer, and the
# delay at the tile's clock pin would stay within eco_tile_clock_delay_ns.
# The step runs ahead of the inverter chains, whose new cells leave their
# nets without extracted wires. With the derates of the tile's own
# constraints in its view, the top of run P29 read u_tile3's scan inputs
# 0.275 ns under zero on the flow's extraction after the inverter chains,
# where the chains cross the block in 1.45 ns, while the tile's outputs had
# 0.51 ns to spare and its inputs 0.74 ns of hold at the fast corner. This
# stage times the slow corner only; hold at the fast corner is judged at
# sign-off.
set eco_tile_clock_buffer   sg13g2_buf_2
set eco_tile_clock_delay_ns 0.35
set eco_tile_clock_room_ns  0.05
proc worst_setup {args} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
set tile_clock_buffers 0
foreach tile [get_cells -quiet -filter "ref_name == jizera_tile" *] {
  set name [get_full_name $tile]
  set inputs [lmap pin [get_pins -of_objects $tile -filter "direction == input"] {
    expr {[get_property $pin is_clock] ? [continue] : $pin}
  }]
  set clock_pin [get_pins $name/clk]
  set clock_net [[[$block findInst $name] findITerm clk] getNet]
  set tap ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  if {$tap eq "" || ![string match sg13g2_buf_* [[$tap getMaster] getName]]} {
    error "eco_signoff: the clock pin of $name is not driven by a buffer"
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set input_slack [worst_setup -to $inputs]
  set output_slack [worst_setup -from $tile]
  set added 0
  set buffer_delay 0
  while {$input_slack < $eco_setup_margin_ns
         && $output_slack - $buffer_delay > $eco_setup_margin_ns + $eco_tile_clock_room_ns
         && [get_property $clock_pin arrival_max_rise] - $arrival + $buffer_delay <= $eco_tile_clock_delay_ns} {
    set before [get_property $clock_pin arrival_max_rise]
    lassign [$tap getLocation] x y
    buffer_pins $eco_tile_clock_buffer [list [$tap findITerm A]] $x $y eco_tile_clock
    incr added
    set buffer_delay [expr {[get_property $clock_pin arrival_max_rise] - $before}]
    set input_slack [worst_setup -to $inputs]
    set output_slack [worst_setup -from $tile]
  }
  incr tile_clock_buffers $added
  puts [format "eco_signoff: %s clock %d buffers later by %.3f ns, inputs at %.3f ns, outputs at %.3f ns" \
    $name $added [expr {[get_property $clock_pin arrival_max_rise] - $arrival}] $input_slack $output_slack]
}
print_slack tile_clocks

# ----------------------------------------------------------------------------
# 6. Inverter pairs into the tiles
# ----------------------------------------------------------------------------

# A repeater chain into a tile input pin that still misses the margin is
# rebuilt from sg13g2_inv_16: each of its buffers becomes an inverter, about
# 0.07 ns faster at the slow corner with the same drive. The first buffer
# stays where the chain has an odd count, so it keeps its polarity. Only
# paths whose every net from the port has one load (antenna diodes aside)
# are changed, so that no other path sees an inversion. In run P28 the
# tile scan inputs of u_tile3 crossed the block in sg13g2_buf_16 every 700
# to 900 um (1.6 ns, -0.363 ns with the flow's margin).
set eco_pair_inverter sg13g2_inv_16
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      lappend loads $iterm
    }
  }
  return $loads
}
set chain_buffers {}
set tiles [get_cells -quiet -filter "ref_name == jizera_tile" *]
foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay max]
  if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $eco_setup_margin_ns} {
    continue
  }
  set buffers {}
  set chain 1
  foreach point [get_property [lindex $paths 0] points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output"} {
      continue
    }
    if {[get_property $point_pin is_port]} {
      set net [[$block findBTerm [get_full_name $point_pin]] getNet]
    } else {
      set iterm [sta::sta_to_db_pin $point_pin]
      set net [$iterm getNet]
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } else {
        set chain 0
      }
    }
    if {[llength [signal_loads $net]] != 1} {
      set chain 0
    }
  }
  if {!$chain} {
    puts "eco_signoff: [get_full_name $pin] left, its path is not a plain repeater chain"
    continue
  }
  if {[llength $buffers] % 2} {
    set buffers [lrange $buffers 1 end]
  }
  lappend chain_buffers {*}$buffers
  puts "eco_signoff: [get_full_name $pin] takes [llength $buffers] inverters in its repeater chain"
}
set inverter_master [[ord::get_db] findMaster $eco_pair_inverter]
foreach buffer [lsort -unique $chain_buffers] {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  lassign [$buffer getLocation] x y
  set name [$buffer getName]
  odb::dbInst_destroy $buffer
  set inverter [odb::dbInst_create $block $inverter_master ${name}_inverted]
  [$inverter findITerm A] connect $input
  [$inverter findITerm Y] connect $output
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  mark_net $input
  mark_net $output
}
puts "eco_signoff: [llength [lsort -unique $chain_buffers]] repeaters turned into inverters"

} else {
  set delayed 0
  set sized 0
  set outside {}
  set tile_pins_slow {}
  set tile_drivers_sized 0
  set tile_pins_left {}
  set chain_buffers {}
  set tile_clock_buffers 0
}

# ----------------------------------------------------------------------------
# Legalization and incremental route
# ----------------------------------------------------------------------------

# Only new and resized cells may move. Every net on a cell that changed
# loses its wires and is routed again.
proc legalize_changed {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      mark_net [$iterm getNet]
    }
  }
  set rerouted 0
  dict for {name net} $::changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set ::changed_nets [dict create]
  puts "eco_signoff: $moved new, resized or moved cells, $rerouted wires destroyed"
  global_route -end_incremental -congestion_report_file $::reports/congestion_$::stage.rpt
  return [list $moved $rerouted]
}

# A diode beside each hard block pin and each gate that a block drives
# where the repair rounds moved the old one onto another net (a buffer put
# between the pin and it) or took it out with its buffer; the global route
# stage placed the first (flow/block_diodes.tcl). Legalized below.
source flow/block_diodes.tcl
lassign [add_block_diodes $block_diode_um 0] block_diodes block_diodes_tied block_diodes_crowded

lassign [legalize_changed $cells_before] moved rerouted

proc route_markers {label} {
  utl::teeStringBegin
  detailed_route -output_drc $::reports/$::stage\_drc_$label.rpt -droute_end_iter $::route_end_iter -verbose 1
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "eco_signoff: no violation count in the router's log"
  }
  return [lindex [lindex $counts end] end]
}
set markers [route_markers 0]

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------

# {net pin} of each pin over an antenna rule, from the checker's report
proc antenna_violations {} {
  set report $::reports/$::stage\_antennas.rpt
  utl::teeStringBegin
  check_antennas -report_file $report
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    error "eco_signoff: no antenna summary in the checker's report"
  }
  set found [dict create]
  if {$nets > 0} {
    set channel [open $report]
    set net ""
    set pin ""
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^Net:\s+(\S+)} $line -> net]} {
        set pin ""
      } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        dict set found "$net $pin" [list $net $pin]
      }
    }
    close $channel
    if {![dict size $found]} {
      error "eco_signoff: $nets antenna nets, and no violated pin read from $report"
    }
  }
  return [dict values $found]
}

# A diode at the pin did not mend a long Metal2 run in run P22 (net8715,
# 1.09 mm from its driver to a repeater's input: ten diodes beside the
# input, ratio 294.94 after each round), so pins further than
# eco_antenna_split_um from their driver get a chain of buffers of the same
# kind at even steps towards it, which cuts the wire that any gate collects
# to at most that length. Pins of one cell on the net share the chain.
# Clock nets get diodes only: in run P29 a chain of three buffers on the
# wire from a leaf driver of u_result_merge's gated clock to a clock slew
# buffer 1 mm away delayed four registers by 0.64 ns and broke hold into
# them by 0.074 ns at the slow corner. A
# single buffer midway left 400 um of Metal4 that broke the rule again in
# run P27, and the stage's four rounds ended with one net over it.
set eco_antenna_split_um 300
set eco_antenna_buffer   sg13g2_buf_8
proc far_pins {net_name pin_names {apply 1}} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_signoff: no net $net_name from the antenna report"
  }
  if {[$net getSigType] eq "CLOCK"} {
    return 0
  }
  set iterms {}
  foreach pin_name $pin_names {
    set slash [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_signoff: no pin $pin_name from the antenna report"
    }
    lappend iterms [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  }
  set source {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set source [lrange [$other getAvgXY] 1 2]
    }
  }
  if {![llength $source]} {
    return 0
  }
  lassign $source dx dy
  lassign [lrange [[lindex $iterms 0] getAvgXY] 1 2] sx sy
  set span [expr {abs($dx - $sx) + abs($dy - $sy)}]
  set pieces [expr {int(ceil($span / double($::eco_antenna_split_um * [$::block getDbUnitsPerMicron])))}]
  if {$pieces < 2} {
    return 0
  }
  if {!$apply} {
    return 1
  }
  set loads $iterms
  for {set step 1} {$step < $pieces} {incr step} {
    set x [expr {$sx + ($dx - $sx) * $step / $pieces}]
    set y [expr {$sy + ($dy - $sy) * $step / $pieces}]
    set buffer [buffer_pins $::eco_antenna_buffer $loads $x $y eco_antenna]
    set loads [list [$buffer findITerm A]]
  }
  puts "eco_signoff: $pin_names on $net_name behind [expr {$pieces - 1}] buffers towards its driver"
  return 1
}

# {net {pins}} for each cell with violated pins on a net
proc group_by_cell {violations} {
  set groups [dict create]
  foreach violation $violations {
    lassign $violation net pin
    dict lappend groups [list $net [string range $pin 0 [string last / $pin]]] $pin
  }
  set result {}
  dict for {key pins} $groups {
    lappend result [list [lindex $key 0] $pins]
  }
  return $result
}

set violations [antenna_violations]
set antenna_splits 0
for {set round 1} {[llength $violations] && $round <= $eco_antenna_rounds} {incr round} {
  set far [lmap group [group_by_cell $violations] {expr {[far_pins {*}$group 0] ? $group : [continue]}}]
  if {[llength $far]} {
    set before [cell_snapshot]
    global_route -start_incremental
    foreach group $far {
      incr antenna_splits [far_pins {*}$group]
    }
    legalize_changed $before
  } else {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  }
  set markers [route_markers $round]
  set violations [antenna_violations]
}
set antennas [llength [lsort -unique [lmap violation $violations {lindex $violation 0}]]]

# ----------------------------------------------------------------------------
# Fill and reports
# ----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set channel [open $reports/$stage.txt w]
puts $channel [format "%-24s %12d" clock_slew_buffers $clock_buffers]
puts $channel [format "%-24s %12d" clock_hold_cells $hold_cells]
puts $channel [format "%-24s %12d" clock_delay_buffers $delayed]
puts $channel [format "%-24s %12d" clock_buffers_sized $sized]
puts $channel [format "%-24s %12d" port_registers_outside [llength $outside]]
puts $channel [format "%-24s %12d" tile_pins_slow [llength $tile_pins_slow]]
puts $channel [format "%-24s %12d" tile_drivers_sized $tile_drivers_sized]
puts $channel [format "%-24s %12d" tile_pins_slow_left [llength $tile_pins_left]]
puts $channel [format "%-24s %12d" chain_inverters [llength [lsort -unique $chain_buffers]]]
puts $channel [format "%-24s %12d" tile_clock_buffers $tile_clock_buffers]
puts $channel [format "%-24s %12d" block_diodes $block_diodes]
puts $channel [format "%-24s %12d" block_diodes_fanout $block_diodes_crowded]
puts $channel [format "%-24s %12d" cells_changed $moved]
puts $channel [format "%-24s %12d" nets_rerouted $rerouted]
puts $channel [format "%-24s %12d" router_markers $markers]
puts $channel [format "%-24s %12d" antenna_splits $antenna_splits]
puts $channel [format "%-24s %12d" antenna_nets $antennas]
close $channel
puts "eco_signoff: $clock_buffers clock slew buffers, $delayed delay buffers, $sized clock buffers sized,\
  $moved cells changed, $rerouted nets rerouted, $markers router markers, $antennas antenna nets"

write_stage $stage
