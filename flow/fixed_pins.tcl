# ----------------------------------------------------------------------------
# fixed_pins.tcl
# Hit pins at the notch and result pins at the strip
# ----------------------------------------------------------------------------

set pin_length 1.00
set pin_width  0.20

# Hits
# The notch edges lie inside the die's rectangle, where the pin placer does
# not go. Station 0 and 1 pins run right from the inner corner along the
# notch floor on Metal2, station 2 pins run up the notch wall on Metal3
# from the foot of its bay channel.
set x [expr {ceil(($notch_x + 10.0) / 0.48) * 0.48}]
foreach port [lsort -dictionary [lmap pin [get_ports {hit0_* hit1_*}] {get_full_name $pin}]] {
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$notch_y - $pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  set x [expr {$x + 1.92}]
}

set y [expr {ceil(($wall_pins_y + 10.0) / 0.42) * 0.42}]
foreach port [lsort -dictionary [lmap pin [get_ports {hit2_*}] {get_full_name $pin}]] {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$notch_x - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width]
  set y [expr {$y + 1.68}]
}

# Results
# The pin placer leaves some of them outside the narrow strip, so they are
# laid out here, left to right along its foot.
set x 2.88
foreach port [lsort -dictionary [lmap pin [get_ports result_*] {get_full_name $pin}]] {
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  set x [expr {$x + 1.44}]
}
