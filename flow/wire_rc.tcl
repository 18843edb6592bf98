# ----------------------------------------------------------------------------
# wire_rc.tcl
# Wire resistance and capacitance of each loaded corner, for the estimates
# ----------------------------------------------------------------------------

# The kit's correlated layer values are nominal. Sign-off extracts the slow
# corner at maximum RC and the fast corner at minimum RC, about 11% from
# nominal (signoff help timing, parasitics), and the routed tile of run T16
# read 0.6 ns worse there than with nominal wires on its worst path. So the
# estimates of every stage scale the kit's values by corner: resistance and
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
set wire_rc_scale {slow 1.12 typ 1.00 fast 0.88}

set wire_rc_layers {
  Metal1  8.54576E-03  1e-10
  Metal2  2.53519E-03  1.69121E-04
  Metal3  1.54329E-03  1.82832E-04
  Metal4  6.31424E-04  1.66454E-04
  Metal5  6.84051E-04  8.57431E-05
}
set wire_rc_signal {2.07259E-03 1.73072E-04}
set wire_rc_clock  {2.48603E-03 1.44812E-04}
set wire_rc_vias {
  Via1     2.0E-3
  Via2     2.0E-3
  Via3     2.0E-3
  Via4     2.0E-3
  TopVia1  0.4E-3
  TopVia2  0.22E-3
}

# The kit's values, read from its own file, must equal the copy above, so
# that a change in the kit stops the flow here.
proc check_kit_rc {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {layer resistance capacitance} $::wire_rc_layers {
    if {![regexp "set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance" $text]} {
      error "wire_rc: $file no longer gives $layer as $resistance, $capacitance"
    }
  }
}
check_kit_rc $rc_script

foreach corner $corners {
  set scale [dict get $wire_rc_scale $corner]
  foreach {layer resistance capacitance} $wire_rc_layers {
    set_layer_rc -corner $corner -layer $layer \
      -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $wire_rc_vias {
    set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
  }
  lassign $wire_rc_signal resistance capacitance
  set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  lassign $wire_rc_clock resistance capacitance
  set_wire_rc -corner $corner -clock -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
}
