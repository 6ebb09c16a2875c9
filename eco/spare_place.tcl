# =============================================================================
# spare_place.tcl    spare clusters into the fill of a routed level
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set block   [ord::get_db_block]
set results $::env(FLOW_RESULTS)
set final   $::env(FLOW_FINAL)

# Fillers out, spares in, each locked and dont-touch, inputs on the
# cluster's tie net
set before [llength [$block getInsts]]
source $::env(SPARE_TCL)
global_connect
puts "spare: [expr {[llength [$block getInsts]] - $before}] cells net of removed fillers"

check_placement -verbose

# =============================================================================
# Hand-off to the routing of the tie nets
# =============================================================================

write_db $results/spare_1_place.odb
write_def $results/spare_1_place.def
file mkdir $final
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final/final.v

set nets [open $results/spare_1_place.nets w]
foreach net [$block getNets] {
  if {[string match "$::env(SPARE_PREFIX)_*_tie" [$net getName]]} {
    puts $nets [$net getName]
  }
}
close $nets
