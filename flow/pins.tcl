# =============================================================================
# pins.tcl    block pins at the places that the floorplan gives
# =============================================================================

set placed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $fp_pins $name]} {
    error "pins.tcl: no place for port $name"
  }
  lassign [dict get $fp_pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
if {$placed != [dict size $fp_pins]} {
  error "pins.tcl: $placed ports for [dict size $fp_pins] places"
}
puts "pins: $placed placed"

# A level in the revised top's slot takes the revised top's launch pins from
# the start: FLOW_PIN_MOVES names the places that eco/launch_pins.py writes
# for the port ECO.
if {[info exists ::env(FLOW_PIN_MOVES)] && $::env(FLOW_PIN_MOVES) ne ""} {
  source $::env(FLOW_PIN_MOVES)
  foreach name [lsort [dict keys $eco_pins]] {
    if {![dict exists $fp_pins $name]} {
      error "pins.tcl: no port $name to move"
    }
    lassign [dict get $eco_pins $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  puts "pins: [dict size $eco_pins] moved to the revised top's places"
}
