# ----------------------------------------------------------------------------
# extract_corners.tcl
# Extracted parasitics of a routed database, one SPEF for each corner
# ----------------------------------------------------------------------------

# Writes PREFIX_typ.spef with the kit's nominal rules, and PREFIX_slow.spef
# and PREFIX_fast.spef with every resistance and capacitance scaled as in
# flow/wire_rc.tcl. Extraction rewrites the wires and drops the router's
# patches, so the database must have been written before.
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $prefix\_typ.spef
  set applied 1.0
  foreach corner {slow fast} {
    set factor [expr {[dict get $::wire_rc_scale $corner] / $applied}]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    set applied [dict get $::wire_rc_scale $corner]
    write_spef $prefix\_$corner.spef
  }
}
