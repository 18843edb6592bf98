# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches the scan chains by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $domain]} {
    error "scan_stitch: [$inst getName] is clocked from '$domain', which has no chains"
  }
  dict set flops [$inst getName] $domain
}

# ----------------------------------------------------------------------------
# Fixed pairs
# ----------------------------------------------------------------------------

# A flop whose output feeds only the data pin of one other flop is followed
# by that flop in its chain, so a synchronizer's first stage never drives
# anything but its second stage and shift registers add no scan wiring.
set next {}
set previous {}
dict for {name domain} $flops {
  set net [[$block findInst $name] findITerm Q]
  set net [$net getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set follower [[$load getInst] getName]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $follower]
      || [dict get $flops $follower] ne $domain || $follower eq $name
      || [dict exists $previous $follower]} {
    continue
  }
  dict set next $name $follower
  dict set previous $follower $name
}

# Segments start at flops with no fixed predecessor. Loops of fixed pairs
# are left over after that, and each is opened at an arbitrary member.
proc walk {name} {
  set members {}
  while {$name ne "" && ![dict exists $::seen $name]} {
    dict set ::seen $name 1
    lappend members $name
    set name [expr {[dict exists $::next $name] ? [dict get $::next $name] : ""}]
  }
  return $members
}

set segments {}
set seen {}
foreach name [dict keys $flops] {
  if {![dict exists $previous $name]} {
    lappend segments [walk $name]
  }
}
foreach name [dict keys $flops] {
  if {![dict exists $seen $name]} {
    lappend segments [walk $name]
  }
}

# ----------------------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------------------

# Coordinates are turned so that the port edge is on top: u runs along the
# edge and v grows towards it. Each chain takes a strip across the edge,
# runs away from the edge in its first half and back in its second, in
# stripes of stripe_um that alternate direction.
proc edge_coordinates {inst} {
  lassign [$inst getLocation] x y
  switch $::scan_port_edge {
    top    { return [list $x $y] }
    left   { return [list $y [expr {-$x}]] }
    bottom { return [list $x [expr {-$y}]] }
    right  { return [list $y $x] }
  }
}

proc serpentine {units away} {
  set keyed {}
  foreach unit $units {
    lassign $unit u v
    set stripe [expr {int(($away ? -$v : $v) / $::stripe_um)}]
    set along [expr {$stripe % 2 ? -$u : $u}]
    lappend keyed [list $stripe $along $unit]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

proc split_by_weight {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set groups {}
  set group {}
  set taken 0
  set index 1
  foreach unit $units {
    lappend group $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $parts && $taken >= $total * $index / double($parts)} {
      lappend groups $group
      set group {}
      incr index
    }
  }
  lappend groups $group
  while {[llength $groups] < $parts} {
    lappend groups {}
  }
  return $groups
}

set stripe_um [expr {4 * $row_height}]
set chains {}

# A level may keep its chains from ending on a flop that loads an input
# port (scan_end_off_inputs, test in flow/open.tcl): the chain's scan output
# would otherwise follow that input in functional operation. The last such
# segment then trades places with the nearest segment before it that ends
# on any other flop.
proc chain_end_off_inputs {order} {
  if {![info exists ::scan_end_off_inputs] || !$::scan_end_off_inputs || ![llength $order]} {
    return $order
  }
  set last [expr {[llength $order] - 1}]
  if {![loads_input_port [lindex $order $last 2 end]]} {
    return $order
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![loads_input_port [lindex $order $index 2 end]]} {
      set unit [lindex $order $index]
      lset order $index [lindex $order $last]
      lset order $last $unit
      puts "scan_stitch: chain end moved from [lindex $order $index 2 end] to [lindex $unit 2 end]"
      return $order
    }
  }
  error "scan_stitch: every segment of a chain ends on a flop that loads an input port"
}

foreach {domain bits} $scan_chains {
  set units {}
  foreach segment $segments {
    if {[dict get $flops [lindex $segment 0]] ne $domain} {
      continue
    }
    lassign [edge_coordinates [$block findInst [lindex $segment 0]]] u v
    lappend units [list $u $v $segment]
  }

  # Chains go to the ports in their order along the edge.
  set ports {}
  foreach bit $bits {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set center [expr {[$pin_box xMin] + [$pin_box xMax]}]
    if {$scan_port_edge in {left right}} {
      set center [expr {[$pin_box yMin] + [$pin_box yMax]}]
    }
    lappend ports [list $bit $center]
  }
  set ports [lsort -real -index 1 $ports]

  set strips [split_by_weight [lsort -real -index 0 $units] [llength $bits]]
  foreach strip $strips port $ports {
    lassign [split_by_weight $strip 2] outward inward
    set order [chain_end_off_inputs [concat [serpentine $outward 1] [lreverse [serpentine $inward 1]]]]
    set members {}
    foreach unit $order {
      lappend members {*}[lindex $unit 2]
    }
    if {[llength $members] > $scan_max_length} {
      error "scan_stitch: chain [lindex $port 0] of $domain holds [llength $members] flops"
    }
    lappend chains [list [lindex $port 0] $domain $members]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set link_count 0
foreach chain $chains {
  lassign $chain bit domain members
  set source [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_link_[incr link_count]"]
      [$inst findITerm Q] connect $source
    }
  }

  # The RTL ties each scan output low. The tie comes out and the port moves
  # onto the last flop's output.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tied [$port getNet]
  $port connect $source
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
}

# Every scan data pin is now driven.
foreach name [dict keys $flops] {
  if {[[[$block findInst $name] findITerm SCD] getNet] eq "NULL"} {
    error "scan_stitch: $name was left off every chain"
  }
}

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

package require json::write
set records {}
foreach chain $chains {
  lassign $chain bit domain members
  lappend records [json::write object \
    scan_in  [json::write string "scan_in\[$bit\]"] \
    scan_out [json::write string "scan_out\[$bit\]"] \
    clock    [json::write string $domain] \
    flops    [json::write array {*}[lmap name $members {json::write string $name}]]]
}
set channel [open $reports/scan_chains.json w]
puts $channel [json::write array {*}$records]
close $channel

foreach chain $chains {
  lassign $chain bit domain members
  puts [format "scan_stitch: chain %2d  %-8s %5d flops" $bit $domain [llength $members]]
}
