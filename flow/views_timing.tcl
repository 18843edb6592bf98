# ----------------------------------------------------------------------------
# views_timing.tcl
# Liberty view of the block at one corner
# ----------------------------------------------------------------------------

source flow/platform.tcl
set design  $::env(DESIGN)
set out     $::env(OUT)
set views   $::env(VIEWS)
set corner  $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner a session. With several loaded, write_timing_model gives every
# view the slow corner's clock-to-output.
define_corners $corner
read_liberty [cell_lib $corner]
foreach lib [sram_libs $corner] {
  read_liberty $lib
}

# The tiles are timed on their routed abstract, as sign-off reads them, and
# not on the early views that the top was laid out on.
read_liberty $::env(TILE_VIEWS)/jizera_tile_$corner.lib

read_db $out/final.odb
set ::abstract_view 1
set ::clock_tree_built 1

# The block's timing model is written without input drivers, because
# write_timing_model would count a driver into every arc. The driving cells
# of the constraints are left out in this session only.
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
read_sdc flow/constraints/$design.sdc
read_spef $out/final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Mean register clock arrival
# The port budgets count from the mean arrival of each clock at the block's
# registers, while the model's arcs count from the clock pin. The arrival
# is written into the library's comment, so that a user of the view can
# move the budgets to the pin.
set arrivals {}
foreach clock {clk cfg_clk} {
  lappend arrivals [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
set text "mean register clock arrival in ns: [join $arrivals {, }]"
puts "views_timing: $corner $text"

set channel [open $views/${design}_$corner.lib]
set library [read $channel]
close $channel
if {![regsub {comment\s*:\s*"";} $library "comment : \"$text\";" library]} {
  error "views_timing: no comment attribute in $views/${design}_$corner.lib"
}
set channel [open $views/${design}_$corner.lib w]
puts -nonewline $channel $library
close $channel
