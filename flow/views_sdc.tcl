# ----------------------------------------------------------------------------
# views_sdc.tcl
# Constraints of the block in one mode
# ----------------------------------------------------------------------------

source flow/platform.tcl
set design $::env(DESIGN)
set out    $::env(OUT)
set mode   $::env(MODE)
set_thread_count $::env(THREADS)

# Both sign-off corners are loaded, so that the reference register of each
# port budget is the one nearest the mean clock arrival at either corner.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [cell_lib $corner]
  foreach lib [sram_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TILE_VIEWS)/jizera_tile_$corner.lib
}

read_db $out/final.odb
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}

set ::clock_tree_built 1
read_sdc flow/constraints/${design}_$mode.sdc
write_sdc -no_timestamp $::env(VIEWS)/${design}_$mode.sdc
