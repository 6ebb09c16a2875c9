# =============================================================================
# read_path.tcl    the fire pick's path to the descriptor SRAMs
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(FLOW_REPORTS)
set stage   $::env(FLOW_STAGE)

# From the pick's registers, the round-robin mask and the fired flags, to
# the address and enable pins of the trigger-word SRAMs, or of the put-field
# SRAMs with READ_PATH_SRAM=put
set sram [expr {[info exists ::env(READ_PATH_SRAM)] ? $::env(READ_PATH_SRAM) : "trigger"}]
set kind [dict get {trigger trigger-word put put-field} $sram]
set pick [get_cells {u_fire_picker.priority_mask* u_trigger_table.g_entry*.u_entry.fired*}]
set read_pins {}
foreach pin [get_pins -of_objects [get_cells *u_${sram}_ram.u_macro]] {
  if {[regexp {/(addr_in|ce_in)} [get_full_name $pin]]} {
    lappend read_pins $pin
  }
}

# A routed database is timed on its extracted wires with READ_PATH_ROUTED=1.
set routed [expr {[info exists ::env(READ_PATH_ROUTED)] && $::env(READ_PATH_ROUTED)}]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
report_checks -path_delay max -from $pick -to $read_pins -group_path_count 3 -digits 1 > $reports/$stage.rpt
set slack [sta::format_time [[lindex [find_timing_paths -path_delay max -from $pick -to $read_pins] 0] slack] 3]
puts "$stage: fire pick to $kind SRAM pins, $wires, slack $slack ps"
