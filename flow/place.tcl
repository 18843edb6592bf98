# ----------------------------------------------------------------------------
# place.tcl
# Repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/global.odb
read_constraints flow/constraints/$design.sdc
source $rc_script

set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Port buffers are sized to drive the spine and the tile's fanout trees.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_design_args

# Wire buffers can land over a tile, up to half its height from the nearest
# row, so the legalizer may move a cell that far.
detailed_placement -max_displacement {1200 600}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -verbose
detailed_placement -max_displacement {1200 600}

# Rebuffer chains
# Repair can leave chains of single-load rebuffer cells standing in one
# spot, which are pure delay once their path turns critical. Where a level
# sets rebuffer_chain_min, each chain of that length or more is cut back to
# its first cell, which keeps the load isolated, and the paths are repaired
# again without new buffering.
if {[info exists rebuffer_chain_min]} {
  set block [ord::get_db_block]
  set surplus {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [lindex [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    if {$driver ne "" && [string match rebuffer* [$driver getName]]} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set loads [lmap iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
      }]
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      lappend chain [lindex $loads 0]
    }
    if {[llength $chain] >= $rebuffer_chain_min} {
      lappend surplus {*}[lmap inst [lrange $chain 1 end] {$inst getName}]
    }
  }
  puts "place: [llength $surplus] rebuffer cells cut from chains of $rebuffer_chain_min or more"
  if {[llength $surplus]} {
    remove_buffers {*}$surplus
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp \
      -sequence "unbuffer,sizeup,swap,clone" -verbose
    detailed_placement -max_displacement {1200 600}
  }
}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained
source flow/report.tcl

write_stage place
