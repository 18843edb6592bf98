# ----------------------------------------------------------------------------
# port_registers.tcl
# Port registers at their pins, spine repeaters for test inputs
# ----------------------------------------------------------------------------

# The SRAM read data registers are held first (flow/sram_registers.tcl),
# and every register here joins the same list. All of them stay FIRM
# through global placement and are released for legalization afterwards.
source flow/sram_registers.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc cell_pitch {insts} {
  set widest 0
  foreach inst $insts {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  set site [expr {round($::site_width * $::dbu)}]
  return [expr {(($widest + $site - 1) / $site + 1) * $site}]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snap_site {x} {
  set site [expr {round($::site_width * $::dbu)}]
  return [expr {($x / $site) * $site}]
}

proc hold_inst {inst x y} {
  $inst setLocation [snap_site $x] $y
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  lappend ::held_registers $inst
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Each group of ports gets its registers in a compact array on the core
# side of its pins, in pin order, so that the wire from a pin to its
# register is a few tens of um. An output register's clock gate is held
# at the middle of the array.
proc port_flops {pattern} {
  set flops {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    lassign [pin_center $bterm] x y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_flop $inst]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "D" && [$iterm isInputSignal]) || ($pin eq "Q" && [$iterm isOutputSignal])} {
        lappend flops [list $inst $x $y]
      }
    }
  }
  return $flops
}

proc clock_gates_of {flops} {
  set gates {}
  foreach item $flops {
    set net [[[lindex $item 0] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match *lgcp* [[$inst getMaster] getName]] && $inst ni $gates} {
        lappend gates $inst
      }
    }
  }
  return $gates
}

# Rows are stacked away from the pins. An array along a horizontal edge
# fills columns across the pins' span, one on a vertical edge fills rows
# along it.
proc hold_port_array {patterns side} {
  set flops {}
  foreach pattern $patterns {
    set flops [concat $flops [port_flops $pattern]]
  }
  if {[llength $flops] == 0} {
    error "port_registers: no registers on ports $patterns"
  }
  set insts [lmap item $flops {lindex $item 0}]
  set pitch [cell_pitch $insts]
  set row   [expr {round($::row_height * $::dbu)}]
  set xs    [lmap item $flops {lindex $item 1}]
  set ys    [lmap item $flops {lindex $item 2}]
  set count [llength $flops]

  if {$side in {below above}} {
    set flops   [lsort -integer -index 1 $flops]
    set left    [expr {min([tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$xs] - $pitch)}]
    set span    [expr {[tcl::mathfunc::max {*}$xs] - $left}]
    set columns [expr {max(1, ($span + $pitch / 2) / $pitch)}]
    set depth   [expr {($count + $columns - 1) / $columns}]
    set pin_y   [lindex $ys 0]
    if {$side eq "below"} {
      set first [row_at [expr {$pin_y - $row - round($::pin_margin * $::dbu)}] [expr {$left + $span / 2}] down]
      set step  [expr {-$row}]
    } else {
      set first [row_at [expr {$pin_y + round($::pin_margin * $::dbu)}] [expr {$left + $span / 2}] up]
      set step  $row
    }
    set index 0
    foreach item $flops {
      set column [expr {$index / $depth}]
      set level  [expr {$index % $depth}]
      hold_inst [lindex $item 0] [expr {$left + $column * $pitch}] [expr {$first + $level * $step}]
      incr index
    }
    set middle [list [expr {$left + ($columns * $pitch) / 2}] [expr {$first + ($depth / 2) * $step}]]
  } else {
    set flops  [lsort -integer -index 2 $flops]
    set low    [tcl::mathfunc::min {*}$ys]
    set high   [tcl::mathfunc::max {*}$ys]
    set rows   [expr {max(1, ($high - $low + $row) / $row)}]
    set across [expr {($count + $rows - 1) / $rows}]
    set pin_x  [lindex $xs 0]
    set index  0
    foreach item $flops {
      set level  [expr {$index / $across}]
      set column [expr {$index % $across}]
      set y      [row_at [expr {$low + $level * $row}] [expr {$pin_x - $pitch}] down]
      if {$side eq "left"} {
        set x [expr {$pin_x - round($::pin_margin * $::dbu) - ($column + 1) * $pitch}]
      } else {
        set x [expr {$pin_x + round($::pin_margin * $::dbu) + $column * $pitch}]
      }
      hold_inst [lindex $item 0] $x $y
      incr index
    }
    set middle [list [expr {$x}] [row_at [expr {($low + $high) / 2}] $x down]]
  }

  # A clock gate that clocks nothing but registers of this array is held
  # at the array's middle.
  set offset 0
  foreach gate [clock_gates_of $flops] {
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength [lmap sink $sinks {expr {$sink in $insts ? [continue] : $sink}}]] > 0} {
      continue
    }
    hold_inst $gate [expr {[lindex $middle 0] + $offset}] [lindex $middle 1]
    set offset [expr {$offset + $pitch}]
  }
  puts "port_registers: [llength $flops] registers of $patterns held $side their pins"
}

foreach {patterns side} $port_register_groups {
  hold_port_array $patterns $side
}

# ----------------------------------------------------------------------------
# Spine repeaters
# ----------------------------------------------------------------------------

# Test inputs under case analysis get no port buffer from the flow, and
# test_mode ran as one 3.5 mm net to the four tiles. Each net named here
# gets a trunk along the spine: a buffer at its port, then one above each
# tile's pin, from u_tile0 outward, which drives that tile's pin and the
# next trunk buffer. The trunk's nets are kept as built.
set tile_insts [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $block_masters ? [$inst getName] : [continue]}
}]]

set repeater_master [[ord::get_db] findMaster $spine_repeater]

proc add_repeater {name input loads x y} {
  set inst [odb::dbInst_create $::block $::repeater_master $name]
  set net  [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  set row [expr {round($::row_height * $::dbu)}]
  $inst setLocation [snap_site $x] [expr {($y / $row) * $row}]
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  lappend ::held_registers $inst
  return $inst
}

foreach name $spine_repeater_nets {
  set input [$block findNet $name]
  set tail  ""
  foreach tile [lreverse $tile_insts] {
    set iterm [[$block findInst $tile] findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set loads [list $iterm]
    if {$tail ne ""} {
      lappend loads [$tail findITerm A]
    }
    set tail [add_repeater ${name}_spine_$tile $input $loads $x [expr {$y + round($spine_repeater_rise * $dbu)}]]
    set_dont_touch [get_nets ${name}_spine_${tile}_net]
  }

  lassign [pin_center [$block findBTerm $name]] x y
  set loads [$input getITerms]
  add_repeater ${name}_spine_port $input $loads [expr {$x + round($spine_repeater_inset * $dbu)}] $y
  puts "port_registers: $name trunk through [llength $tile_insts] tiles, [expr {[llength $loads] - 1}] top loads at its port buffer"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
