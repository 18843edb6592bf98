# ----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level
# ----------------------------------------------------------------------------

yosys -import
source flow/platform.tcl
source flow/$::env(DESIGN).tcl

set out     $::env(OUT)
set reports $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib [cell_lib slow]
foreach lib [sram_libs slow] {
  read_liberty -lib $lib
}

set slang_args [list --extern-modules --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# Hard blocks are instantiated without parameters, since the netlist reader
# of OpenROAD takes none. The front end can leave some on a black box.
foreach module $synth_blackboxes {
  set parameters {}
  set text [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    dict set parameters $name 1
  }
  foreach name [dict keys $parameters] {
    setparam -unset $name t:$module
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -flatten -booth -run :fine
synth -top $design -flatten -booth -noabc -run fine:check
opt -purge

# Register names
# Flip-flops take the names of the registers they drive, so that the
# netlist and the RTL compare register by register.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty [cell_lib slow] {*}$dont_use
opt

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel

# The delay-driven script of flow/abc.script maps for the clock period.
# The buffers it adds are removed again at the floorplan.
setundef -zero
abc -script flow/abc.script -liberty [cell_lib slow] {*}$dont_use \
  -constr $constraints -D [expr {$clock_period_ns * 1000.0}]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -assert -mapped
set area_libs {}
foreach lib [concat [cell_lib slow] [sram_libs slow]] {
  lappend area_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$area_libs

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Cell counts
# Logic cells leave out the buffers that ABC adds and the tie cells.
set counts [dict create cells 0 buffers 0 ties 0 flops 0 gates 0 macros 0]
set area 0.0
set buffer_area 0.0
set channel [open $reports/synth_stat.txt r]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> count cell_area cell]} {
    continue
  }
  if {![string match sg13g2_* $cell] && ![string match RM_* $cell]} {
    continue
  }
  dict incr counts cells $count
  set area [expr {$area + $cell_area}]
  switch -glob $cell {
    sg13g2_buf_*  { dict incr counts buffers $count
                    set buffer_area [expr {$buffer_area + $cell_area}] }
    sg13g2_tie*   { dict incr counts ties $count }
    sg13g2_*df*   { dict incr counts flops $count }
    sg13g2_*lgcp* { dict incr counts gates $count }
    RM_*          { dict incr counts macros $count }
  }
}
close $channel

set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set channel [open $reports/synth_cells.txt w]
puts $channel [format "%-22s %10s" design $design]
puts $channel [format "%-22s %10d" cells [dict get $counts cells]]
puts $channel [format "%-22s %10d" buffers [dict get $counts buffers]]
puts $channel [format "%-22s %10d" ties [dict get $counts ties]]
puts $channel [format "%-22s %10d" logic_cells $logic]
puts $channel [format "%-22s %10d" flip_flops [dict get $counts flops]]
puts $channel [format "%-22s %10d" clock_gates [dict get $counts gates]]
puts $channel [format "%-22s %10d" macros [dict get $counts macros]]
puts $channel [format "%-22s %10.0f" cell_area_um2 $area]
puts $channel [format "%-22s %10.0f" buffer_area_um2 $buffer_area]
close $channel
