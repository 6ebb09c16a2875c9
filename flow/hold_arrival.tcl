# =============================================================================
# hold_arrival.tcl    put-field hold against the fired flags
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules

# The worst path through each driver of the hold's buffer tree and through
# each entry's fired flag, whose listings give the arrival at that pin
foreach name $::env(HOLD_PINS) {
  puts "hold pin $name"
  report_checks -through [get_pins $name] -path_delay max -digits 4 -fields {}
}
for {set entry 0} {$entry < 32} {incr entry} {
  puts "fired entry $entry"
  report_checks -through [get_pins "u_trigger_table.g_entry\\\[$entry\\\].u_entry.fired\$_DFFE_PP_/QN"] \
    -path_delay max -digits 4 -fields {}
}
