# ----------------------------------------------------------------------------
# views_readback.tcl
# Netlist, SPEF and SDC views read back into OpenSTA
# ----------------------------------------------------------------------------

source flow/platform.tcl
set views   $::env(VIEWS)
set design  $::env(DESIGN)
set netlist $views/$::env(NETLIST)
set failures 0

# Kit views at every corner, and the tile's abstract under the top
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [cell_lib $corner]
  if {$design eq "jizera_sme"} {
    foreach lib [sram_libs $corner] {
      read_liberty -corner $corner $lib
    }
    puts "reading $views/jizera_tile_$corner.lib"
    read_liberty -corner $corner $views/jizera_tile_$corner.lib
  }
}

# Netlist
# The kit's Liberty has no port for the supplies of its cells and SRAMs,
# so the physical netlist's supply connections are the only warnings that
# may remain.
puts "reading $netlist"
sta::redirect_string_begin
read_verilog $netlist
link_design $design
set log [sta::redirect_string_end]
set supplies 0
foreach line [split $log "\n"] {
  if {[regexp {port (VDD|VSS|VDD!|VDDARRAY!|VSS!) not found} $line]} {
    incr supplies
  } elseif {[regexp {^(Warning|Error)} $line]} {
    puts "FAIL $netlist: $line"
    incr failures
  }
}
puts "linked $design: [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports, $supplies supply connections without a Liberty port"

# Parasitics
# Every driver with a load must be annotated at each corner. Inputs that
# the level does not read, unused SRAM outputs and the outputs of the clock
# tree's dummy loads have no load and no parasitics, and the supplies are
# not extracted.
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    set file $views/${design}_$corner.spef
    puts "reading $file"
    sta::redirect_string_begin
    read_spef -corner $corner $file
    set log [sta::redirect_string_end]
    set unread [regexp -all -line {^(Warning|Error).*$} $log]
    if {$unread} {
      puts -nonewline $log
      puts "FAIL $file: $unread lines name no object of the netlist"
      incr failures
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set log [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers} $log -> count names partial]} {
      puts $log
      error "no annotation report for $corner"
    }
    set loaded {}
    set unresolved {}
    foreach name [split [string trim $names] "\n"] {
      set name [string trim $name]
      if {$name in {"" VDD VSS}} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [$pin net]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        lappend unresolved $name
        continue
      }
      if {$net eq "NULL" || ![llength $net]} {
        continue
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $loads]} {
        lappend loaded $name
      }
    }
    puts "parasitics $corner: $count unannotated drivers, [llength $loaded] of them with loads, [llength $unresolved] not found, $partial partially annotated"
    if {[llength $loaded] || [llength $unresolved] || $partial} {
      puts $log
      puts "FAIL $file: [llength $loaded] drivers with loads unannotated, [llength $unresolved] not found, $partial partially annotated"
      incr failures
    }
  }
}

# Constraints
# Every name in the SDC view must match an object of the netlist, and every
# endpoint must be timed.
if {[info exists ::env(MODE)]} {
  set file $views/${design}_$::env(MODE).sdc
  puts "reading $file"
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $file: $message"
  }
  set unmatched [regexp -all -line {^Warning.*$} $log]
  if {$unmatched} {
    puts "FAIL $file: $unmatched warnings"
    incr failures
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set log [sta::redirect_string_end]
  if {[string trim $log] ne ""} {
    puts -nonewline $log
    puts "FAIL $file: unconstrained endpoints or unclocked registers in $::env(MODE) mode"
    incr failures
  }
}

if {$failures} {
  error "$failures read-back failures"
}
puts "views_readback: done"
