# ----------------------------------------------------------------------------
# open.tcl
# OpenROAD session set-up shared by every stage
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(DESIGN).tcl

set out     $::env(OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Slow and fast corners, or the one corner that CORNERS names
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach role $corners {
  read_liberty -corner $role [cell_lib $role]
  foreach lib [sram_libs $role] {
    read_liberty -corner $role $lib
  }
  foreach lib [dict get $block_libs $role] {
    read_liberty -corner $role $lib
  }
}

# Physical views, for the first stage. Later stages find them in the database.
proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef [concat [sram_lefs] $::block_lefs] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Shared checks
# ----------------------------------------------------------------------------

# Reads an SDC and stops on any name that matches nothing.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $file: $message"
  }
  set unmatched [regexp -all -line {STA-\d+\].*(not found|no valid objects)} $log]
  if {$unmatched} {
    error "$file: $unmatched constraints match nothing"
  }
}

# Stops on any endpoint without a timing check.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "check_setup: the design has unconstrained endpoints or unclocked registers"
  }
}

# Follows a clock net back through buffers, inverters and clock gates to
# the input port that drives it.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# True when the data pin of the named flop reaches an input port through
# combinational logic. The search stops at flops, latches, clock gates and
# macros. Following buffers alone missed the register port's access fields,
# whose load enable sits in front of the data pin (run P27: the cfg_clk
# chain ended on access_wdata[1], and scan_out[31] followed reg_wdata[1]).
proc is_storage {master} {
  if {[$master isBlock] || [$master isSequential]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc loads_input_port {name} {
  set pending [list [[[[ord::get_db_block] findInst $name] findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [is_storage [$inst getMaster]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 0
}

proc write_stage {name} {
  write_db $::out/$name.odb
}

# Takes the non-default rule off every net and returns how many had one.
# The incremental global router stops on a heap underflow (GRT-0183) on a
# clock net under such a rule, so global route and the repair round call it
# first.
proc drop_nondefault_rules {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  return $count
}

# repair_timing can string rebuffer cells into chains of a dozen or more on
# one path and then fail on that path (15 sg13g2_buf_1 in a row, 1.7 ns, in
# the tile's lanes after placement). Every rebuffer cell that drives or is
# driven by another is removed. remove_buffers with no name strips every
# buffer, the clock tree too, so it is called only with names.
proc remove_buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set linked 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set linked 1
      }
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "remove_buffer_chains: [llength $names] chained rebuffer cells removed"
}

# Setup repair, then the same without buffering once the chains are gone.
# A level that sets keep_rebuffer_chains gets the plain repair. Neither
# removes buffers, since the repeaters that repair_design puts on long wires
# would go too (run P27: two of the five on scan_in[21] into u_tile3).
proc repair_setup {args} {
  repair_timing -setup -skip_buffer_removal {*}$args
  if {[info exists ::keep_rebuffer_chains] && $::keep_rebuffer_chains} {
    return
  }
  remove_buffer_chains
  repair_timing -setup -skip_buffering -skip_buffer_removal {*}$args
}

