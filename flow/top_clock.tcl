# ----------------------------------------------------------------------------
# top_clock.tcl
# Tile trunk and SRAM clock pins of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising clk arrival in ns, taken midway between early and late, as the
# port budgets take a register's latency
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set log [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $log -> early late]} {
    error "top_clock: no rising clk arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
  if {![llength $pins]} {
    error "top_clock: no clock pins to average"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Minimum, mean and maximum
proc spread {values} {
  if {![llength $values]} {
    error "top_clock: no values to summarize"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# The tile's clock tree path, {min max file} in ns. write_timing_model
# gives the earliest and latest register of the rising edge as scalars on
# the clk pin, so the mean is taken midway.
proc tile_insertion {corner} {
  set file [lindex [dict get $::block_libs $corner] 0]
  if {![file readable $file]} {
    error "top_clock: no tile view $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(-?\[0-9.\]+)\"\\)"
    if {[regexp -all $pattern $text] != 1 || ![regexp $pattern $text -> value($side)]} {
      error "top_clock: $file gives no single rising $side clock tree path"
    }
  }
  return [list $value(min) $value(max) $file]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Own clk registers by instance
proc top_register_pins {} {
  set pins {}
  set macros [concat $::sram_masters $::block_masters]
  foreach pin [all_registers -clock clk -clock_pins] {
    set instance [$pin instance]
    if {[[$instance cell] name] ni $macros} {
      dict set pins [get_full_name $instance] $pin
    }
  }
  return $pins
}

# Registers reached from pins, scan paths aside
proc registers_at {pins direction registers} {
  if {![llength $pins]} {
    return {}
  }
  if {$direction eq "fanout"} {
    set found [get_fanout -from $pins -endpoints_only -flat]
  } else {
    set found [get_fanin -to $pins -startpoints_only -flat]
  }
  set clock_pins {}
  foreach pin $found {
    if {[$pin is_top_level_port] || [lindex [split [get_full_name $pin] /] end] in {SCD SCE}} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      dict set clock_pins $name [dict get $registers $name]
    }
  }
  return [dict values $clock_pins]
}

# An SRAM clock pin is balanced with the registers that capture its read
# data, or, on a port that only writes, with those that launch its inputs.
proc sram_reference {pin registers} {
  set outputs {}
  set inputs {}
  foreach edge [get_timing_edges -from $pin] {
    switch [$edge role] {
      "Reg Clk to Q" { lappend outputs [$edge to_pin] }
      setup          { lappend inputs [$edge to_pin] }
    }
  }
  set capture [registers_at [lsort -unique $outputs] fanout $registers]
  if {[llength $capture]} {
    return [list capture $capture]
  }
  set launch [registers_at [lsort -unique $inputs] fanin $registers]
  if {[llength $launch]} {
    return [list launch $launch]
  }
  error "top_clock: no clk register reads or feeds [get_full_name $pin]"
}

# Partner registers of a tile
proc tile_partners {tile registers} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $tile] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name eq "clk" || [$pin net] eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  return [lsort -unique [concat [registers_at $inputs fanin $registers] [registers_at $outputs fanout $registers]]]
}

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# Clock input of a tree cell
proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets from a leaf up to the port, with driver and gating
proc tree_path {net} {
  set path {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend path [list $net ""]
      break
    }
    set inst [$driver getInst]
    lappend path [list $net $inst]
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL" || [llength $path] > 40} {
      error "top_clock: the tree above [[lindex $path 0 0] getName] does not reach a port"
    }
  }
  set gated 0
  set marked {}
  foreach step [lreverse $path] {
    lassign $step net inst
    if {$inst ne "" && [is_clock_gate $inst]} {
      set gated 1
    }
    lappend marked [list $net $inst $gated]
  }
  return [lreverse $marked]
}

# Nets of the clk and cfg_clk trees
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        continue
      }
      if {[[clock_input $inst] getName] ne [$iterm getName]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

proc find_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::block_masters} {
      lappend tiles $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_net {net} {
  return [get_nets [$net getName]]
}

proc db_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "top_clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The resizer stops with EST-0104 when the netlist has changed since the
# last estimate, so connect_pin and replace_cell are followed by a fresh
# estimate before the next insert_buffer.

# Legalize and estimate
proc settle {} {
  detailed_placement -max_displacement {1200 600}
  estimate_parasitics -placement
}

# Buffer ahead of one load pin
proc buffer_ahead {pin master location name} {
  insert_buffer -load_pins [list $pin] -buffer_cell $master -location $location \
    -buffer_name $name -net_name $name
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set inst [[net_driver [$iterm getNet]] getInst]
  if {![string match $name* [$inst getName]]} {
    error "top_clock: the buffer ahead of $pin is [$inst getName], not $name"
  }
  return $inst
}

# Worst slew at the driven pins
proc driven_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set worst [expr {max($worst, [get_property [sta_pin $load] slew_max])}]
      }
    }
  }
  return $worst
}

# Size nearest the target
# Only pin capacitances change here, so the wire estimates stay valid.
proc tune_size {inst measure target} {
  set original [[$inst getMaster] getName]
  set best ""
  foreach master $::clock_tune_buffers {
    replace_cell [$inst getName] $master
    if {[driven_slew $inst] > $::clock_sink_slew} {
      continue
    }
    set error [expr {abs([uplevel #0 $measure] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  if {$best eq ""} {
    set best [list $original 0]
  }
  replace_cell [$inst getName] [lindex $best 0]
}

# Delay buffers go in ahead of each job's pin, one first to learn the step
# and then as many as the gap takes, and the last one is sized. A job holds
# pin, location, name, measure, target and last (the buffer sized when
# none is added). Measure and target are commands, because every edit on
# the tree moves the target as well.
proc balance {jobs} {
  set active {}
  set index 0
  foreach job $jobs {
    set now [uplevel #0 [dict get $job measure]]
    if {[uplevel #0 [dict get $job target]] - $now >= $::balance_tolerance} {
      set inst [buffer_ahead [dict get $job pin] $::delay_buffer [dict get $job location] [dict get $job name]0_]
      dict set job added [list $inst]
      dict set job now $now
      lappend active $index
    }
    lset jobs $index $job
    incr index
  }
  if {[llength $active]} {
    settle
  }
  foreach index $active {
    set job [lindex $jobs $index]
    set now [uplevel #0 [dict get $job measure]]
    set step [expr {$now - [dict get $job now]}]
    if {$step < 0.005} {
      error "top_clock: a delay buffer ahead of [dict get $job pin] adds only [format %.4f $step] ns"
    }
    dict set job step $step
    dict set job now $now
    lset jobs $index $job
  }

  while {1} {
    set grown 0
    foreach index $active {
      set job [lindex $jobs $index]
      set gap [expr {[uplevel #0 [dict get $job target]] - [dict get $job now]}]
      if {$gap <= [dict get $job step] / 2} {
        continue
      }
      set count [expr {max(1, int($gap / [dict get $job step]))}]
      for {set i 0} {$i < $count} {incr i} {
        set name [dict get $job name][llength [dict get $job added]]_
        dict lappend job added [buffer_ahead [dict get $job pin] $::delay_buffer [dict get $job location] $name]
      }
      lset jobs $index $job
      set grown 1
    }
    if {!$grown} {
      break
    }
    settle
    foreach index $active {
      set job [lindex $jobs $index]
      dict set job now [uplevel #0 [dict get $job measure]]
      lset jobs $index $job
    }
  }

  foreach job $jobs {
    set last [dict get $job last]
    if {[dict exists $job added]} {
      set last [lindex [dict get $job added] end]
    }
    if {$last ne ""} {
      tune_size $last [dict get $job measure] [uplevel #0 [dict get $job target]]
    }
  }
  settle
  return $jobs
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------

# SRAM and tile clock pins off clk
proc detach_clock_sinks {} {
  set block [ord::get_db_block]
  set ::detached_srams {}
  set ::detached_tiles {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::sram_masters} {
      set pins {A_CLK B_CLK}
      set kind srams
    } elseif {$master in $::block_masters} {
      set pins {clk}
      set kind tiles
    } else {
      continue
    }
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[clock_source [$iterm getNet]] ne "clk" || [lindex [tree_path [$iterm getNet]] 0 2]} {
        error "top_clock: [$inst getName]/$name is not on the ungated clk tree"
      }
      set pin [sta_pin $iterm]
      disconnect_pin [sta_net [$iterm getNet]] $pin
      lappend ::detached_$kind [get_full_name $pin]
    }
  }
  puts "top_clock: took [llength $::detached_srams] SRAM and [llength $::detached_tiles] tile clock pins off clk"
  if {![llength $::detached_srams] || [llength $::detached_tiles] != [llength [find_tiles]]} {
    error "top_clock: the SRAM or tile clock pins were not all found on clk"
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets buffers of its own on the register tree. The
# first choice copies the buffer of an ungated leaf within sram_reach whose
# registers arrive nearest the references without passing them, on that
# leaf's parent net. Otherwise the copies run the whole way down from the
# first ungated net above the references with room, and a clock gate is
# copied as a buffer, since the SRAM must not be gated. The first copy
# stands next to the joined net's driver, so that the tree above sees a
# short stub only.
proc attach_sram_clocks {} {
  set corner $::balance_corner
  set block [ord::get_db_block]
  set_propagated_clock [get_clocks clk]
  estimate_parasitics -placement
  set registers [top_register_pins]

  # Ungated leaves
  set by_net {}
  dict for {name pin} $registers {
    dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set leaves {}
  dict for {net_name pins} $by_net {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq "" || [is_clock_gate [$driver getInst]] || [lindex [tree_path $net] 0 2]} {
      continue
    }
    lappend leaves [list [$driver getInst] [mean_arrival $pins $corner]]
  }

  set plans {}
  foreach name $::detached_srams {
    set pin [get_pins $name]
    lassign [sram_reference $pin $registers] kind references
    set target [mean_arrival $references $corner]
    set location [pin_location [sta::sta_to_db_pin $pin]]
    lassign $location x y

    set best ""
    foreach leaf $leaves {
      lassign $leaf buffer arrival
      lassign [db_location $buffer] leaf_x leaf_y
      set parent [[clock_input $buffer] getNet]
      if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $::sram_reach && $arrival <= $target + $::balance_tolerance
          && [load_count $parent] < $::clock_max_fanout && ($best eq "" || $arrival > [lindex $best 2])} {
        set best [list $parent [list $buffer] $arrival]
      }
    }

    # Whole way down from above the references
    if {$best eq ""} {
      set reference [lindex $references 0]
      set path [tree_path [[sta::sta_to_db_pin $reference] getNet]]
      for {set level 1} {$level < [llength $path] - 1} {incr level} {
        lassign [lindex $path $level] net inst gated
        if {!$gated && [load_count $net] < $::clock_max_fanout} {
          set copies [lreverse [lmap step [lrange $path 0 [expr {$level - 1}]] {lindex $step 1}]]
          set best [list $net $copies [mean_arrival [list $reference] $corner]]
          break
        }
      }
    }
    if {$best eq ""} {
      error "top_clock: no net of the tree above the reference registers of $name has room"
    }
    lassign $best net copies
    set driver [net_driver $net]
    set from [expr {$driver eq "" ? $location : [db_location [$driver getInst]]}]
    connect_pin [sta_net $net] $pin
    dict set plans $name [list $kind $references $net $copies $from $location]
  }
  estimate_parasitics -placement

  set jobs {}
  set index 0
  dict for {name plan} $plans {
    lassign $plan kind references net copies from location
    set chain {}
    foreach copied $copies {
      set master [expr {[is_clock_gate $copied] ? $::gate_copy_buffer : [[$copied getMaster] getName]}]
      set share [expr {double([llength $chain]) / [llength $copies]}]
      set place [lmap a $from b $location {expr {$a + $share * ($b - $a)}}]
      lappend chain [buffer_ahead $name $master $place clk_sram${index}_[llength $chain]_]
    }
    lappend jobs [dict create pin $name location $location name clk_sram${index}_wait_ \
      measure [list clock_arrival [get_pins $name] $corner] target [list mean_arrival $references $corner] \
      last [lindex $chain end]]
    puts [format "top_clock: %-28s from %-40s %d copied buffers, %d %s registers" $name \
      [$net getName] [llength $chain] [llength $references] $kind]
    incr index
  }
  settle
  foreach job [balance $jobs] {
    set added [expr {[dict exists $job added] ? [llength [dict get $job added]] : 0}]
    puts [format "top_clock: %-28s %.3f ns against %.3f ns, %d delay buffers" [dict get $job pin] \
      [uplevel #0 [dict get $job measure]] [uplevel #0 [dict get $job target]] $added]
  }
}

# ----------------------------------------------------------------------------
# Tile trunk
# ----------------------------------------------------------------------------

# Point along the trunk, from the port down to the spine and then right
proc trunk_point {distance} {
  lassign $::trunk_start x y
  set rise [expr {abs($::trunk_y - $y)}]
  if {$distance <= $rise} {
    return [list $x [expr {$y + ($::trunk_y > $y ? $distance : -$distance)}]]
  }
  return [list [expr {$x + $distance - $rise}] $::trunk_y]
}

proc trunk_distance {x} {
  lassign $::trunk_start start_x start_y
  return [expr {abs($::trunk_y - $start_y) + $x - $start_x}]
}

# Arrival that a tile's clk pin needs
proc tap_target {registers corner} {
  lassign [tile_insertion $corner] low high
  return [expr {[mean_arrival $registers $corner] - ($low + $high) / 2.0}]
}

# The stock root hangs on the trunk as well, through a trunk buffer at the
# spine point nearest to it. Top and tile registers then share the clock
# path up to there, which the timer's common path credit takes out of the
# derate between them.
proc build_tile_trunk {} {
  set corner $::balance_corner
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm clk] getNet]
  set_propagated_clock [get_clocks clk]
  set registers [dict values [top_register_pins]]

  # Stock tree root
  set stock {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend stock $iterm
    }
  }
  if {[llength $stock] != 1} {
    error "top_clock: the clk port drives [llength $stock] tree inputs, not the stock root alone"
  }
  set stock_location [db_location [[lindex $stock 0] getInst]]
  set stock [get_full_name [sta_pin [lindex $stock 0]]]

  # Geometry
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set ::trunk_start [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set tiles {}
  set row_top 0.0
  foreach tile [find_tiles] {
    lassign [pin_location [$tile findITerm clk]] x y
    lappend tiles [list [$tile getName] $x $y]
    set row_top [expr {max($row_top, [[$tile getBBox] yMax] / double($dbu))}]
    connect_pin [sta_net $root] [get_pins [$tile getName]/clk]
  }
  set tiles [lsort -real -index 1 $tiles]
  set ::trunk_y [expr {$row_top + $::trunk_rise}]
  estimate_parasitics -placement

  # Each tile is balanced with its partner registers, the top registers
  # that launch into it or capture from it, since those paths carry the
  # broadcast and the hold. They arrive 0.31 to 0.38 ns after the mean of
  # all top registers on the stock tree.
  set register_dict [top_register_pins]
  foreach tile $tiles {
    set name [lindex $tile 0]
    set ::tile_partner_pins($name) [tile_partners [get_cells $name] $register_dict]
    if {![llength $::tile_partner_pins($name)]} {
      error "top_clock: no top register launches into or captures from $name"
    }
  }

  # Taps
  set taps {}
  foreach tile $tiles {
    lassign $tile name x y
    set location [list $x [expr {$row_top + $::row_height / 2}]]
    set tap [buffer_ahead $name/clk $::tap_buffer $location clk_tap[llength $taps]_]
    lappend taps [list $name [trunk_distance $x] $tap $location]
  }
  set x [expr {min(max([lindex $stock_location 0], [lindex $::trunk_start 0]), [lindex $tiles end 1])}]
  set branch [buffer_ahead $stock $::trunk_buffer [list $x $::trunk_y] clk_tap_top_]
  set loads [lsort -real -index 0 [concat [list [list [trunk_distance $x] [$branch getName]/A]] \
    [lmap tap $taps {list [lindex $tap 1] [[lindex $tap 2] getName]/A}]]]

  # Trunk buffers
  set length [lindex $taps end 1]
  set net [$root getName]
  set count 0
  for {set distance 0.0} {$distance < $length} {set distance [expr {$distance + $::trunk_pitch}]} {
    set beyond [lmap load $loads {expr {[lindex $load 0] > $distance ? [lindex $load 1] : [continue]}}]
    insert_buffer -net $net -load_pins $beyond -buffer_cell $::trunk_buffer -location [trunk_point $distance] \
      -buffer_name clk_trunk${count}_ -net_name clk_trunk${count}_
    set net [[[sta::sta_to_db_pin [get_pins [lindex $beyond 0]]] getNet] getName]
    incr count
  }
  settle
  puts [format "top_clock: trunk of %d %s, %.0f um from the clk port to the last tap" $count $::trunk_buffer $length]

  # Top tree delay
  # A tile that the trunk reaches too late for its target holds back the
  # top's own tree instead.
  set before [mean_arrival $registers $corner]
  for {set round 0} {$round < 3} {incr round} {
    set late [tcl::mathfunc::max {*}[lmap tap $taps {
      expr {[clock_arrival [get_pins [lindex $tap 0]/clk] $corner] - [tap_target $::tile_partner_pins([lindex $tap 0]) $corner]}
    }]]
    if {$late <= $::balance_tolerance / 2} {
      break
    }
    balance [list [dict create pin $stock location $stock_location name clk_wait_top${round}_ \
      measure [list mean_arrival $registers $corner] \
      target [list expr [mean_arrival $registers $corner] + $late + $::balance_tolerance / 2] last ""]]
  }
  puts [format "top_clock: top tree delayed by %.3f ns" [expr {[mean_arrival $registers $corner] - $before}]]

  # Tap delays
  set jobs {}
  foreach tap $taps {
    lassign $tap name distance inst location
    lappend jobs [dict create pin [$inst getName]/A location $location name clk_wait_[string map {u_ ""} $name]_ \
      measure [list clock_arrival [get_pins $name/clk] $corner] target [list tap_target $::tile_partner_pins($name) $corner] \
      last $inst]
  }
  balance $jobs
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Fanout, slew and tile balance
# Splits the loads of a clock net over the fanout limit into groups of
# neighbours, each behind a buffer of its own at the group's middle. The
# tree builder left the root of each small gated tree of the result line
# driving 32 leaf buffers.
proc split_clock_fanout {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gate_copy_buffer]
  set dbu    [$block getDbUnitsPerMicron]
  set count  0
  foreach net [clock_nets] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $::clock_max_fanout} {
      continue
    }
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $iterm $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {([llength $placed] + $::clock_max_fanout - 1) / $::clock_max_fanout}]
    if {$groups > $::clock_max_fanout} {
      error "top_clock: [$net getName] drives [llength $loads] pins, too many to split once"
    }
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / double([llength $members]))}]
      set name "clksplit_[incr count]"
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
      foreach item $members {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts "top_clock: [$net getName] split into $groups groups of at most $size pins"
  }
  if {$count} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    settle
  }
}

# A register hung on a net that also drives tree buffers sees the slew of
# that long upper net (run P13: 17 registers at 359 ps against 150 ps at the
# typical corner, up to 0.67 ns at the slow one on placement estimates).
# Registers over clock_sink_slew at the slow corner get a buffer of their
# own beside them, one for each register: one buffer for each net, at its
# registers' centre, drove two registers 950 um apart in run P21, whose
# sign-off found 280 ps of clock slew at the typical corner on both.
proc buffer_trunk_registers {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gate_copy_buffer]
  set flops  [dict values $::scan_twins]
  estimate_parasitics -placement
  set count  0
  set nets   0
  foreach net [clock_nets] {
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {$cell in $flops} {
        if {[get_property [sta_pin $iterm] slew_max] > $::clock_sink_slew} {
          lappend registers $iterm
        }
      } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
        incr buffers
      }
    }
    if {$buffers == 0 || [llength $registers] == 0} {
      continue
    }
    incr nets
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set name "clkreg_[incr count]"
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
      $iterm disconnect
      $iterm connect $branch
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  puts "top_clock: $count registers on $nets upper clock nets got a buffer of their own"
  if {$count} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    settle
  }
}

proc check_clock_structure {} {
  split_clock_fanout
  buffer_trunk_registers

  set corner $::balance_corner
  set registers [dict values [top_register_pins]]
  set failed 0

  set nets [clock_nets]
  foreach net $nets {
    if {[load_count $net] > $::clock_max_fanout} {
      puts "top_clock: [$net getName] drives [load_count $net] pins"
      set failed 1
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -net [sta_net $net] -violators
    set log [string trim [sta::redirect_string_end]]
    if {$log ne ""} {
      puts $log
      set failed 1
    }
  }
  puts "top_clock: [llength $nets] clock nets checked for fanout, slew and capacitance"

  lassign [tile_insertion $corner] low high
  foreach tile [find_tiles] {
    set mean [mean_arrival $::tile_partner_pins([$tile getName]) $corner]
    set tap [clock_arrival [get_pins [$tile getName]/clk] $corner]
    set error [expr {$tap + ($low + $high) / 2.0 - $mean}]
    puts [format "top_clock: %s tap %.3f ns, registers %.3f ns against %.3f ns, off %+.3f ns" \
      [$tile getName] $tap [expr {$tap + ($low + $high) / 2.0}] $mean $error]
    if {abs($error) > $::balance_tolerance} {
      set failed 1
    }
  }
  if {$failed} {
    error "top_clock: the clock structure breaks a limit, see above"
  }
}
