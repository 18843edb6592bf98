# ----------------------------------------------------------------------------
# jizera_sme_flat_margin.sdc
# Flow-only margin on the tile scan inputs for the flat timing
# ----------------------------------------------------------------------------

# Sign-off times the top with the tiles as cells, and its port budgets count
# from the register nearest the mean clock arrival of the top's own
# registers. The flat timing (make flat-timing) counts them from the
# register nearest the mean over both levels, which lies inside a tile, and
# its clock path derates the trunk that it shares with the capturing tile
# both ways. On the routed top of run P25 with the tile views of run T27,
# written with input slew tables, this cost every path from a scan input
# into a tile 0.149 to 0.157 ns of setup in the flat run against the top's
# own. Those paths are the top's tightest, so the flow times them with
# flat_port_margin_ns more input delay than sign-off does, and the flat
# timing can meet them where sign-off meets them. Sign-off's budgets stay
# as the interface states them.
set flat_port_margin_ns 0.20

source /opt/signoff/sdc.tcl
set tile_scan_inputs {}
for {set bit 0} {$bit <= 23} {incr bit} {
  lappend tile_scan_inputs [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival clk] -max [expr {3.60 + $flat_port_margin_ns}] $tile_scan_inputs
