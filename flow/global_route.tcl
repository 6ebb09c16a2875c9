# =============================================================================
# global_route.tcl    global routing and timing repair on its wires
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(FLOW_REPORTS)
set stage $::env(FLOW_STAGE)

# =============================================================================
# Route
# =============================================================================

# The M7 bands of the top level are routing obstructions from the floorplan,
# and nothing is routed above M7.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
# M6 is the one horizontal layer over the SRAM columns, whose M4 pins and
# obstructions leave the edge gcells no other way across, so its reserve for
# the detailed router is smaller.
set_global_routing_layer_adjustment M6 $::env(GRT_ADJUSTMENT_M6)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

global_route -allow_congestion -congestion_report_file $reports/$stage.congestion_first.rpt -verbose

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -digits 1 > $reports/$stage.before_repair.rpt

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(GROUTE_REPAIR_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
file delete -force $reports/$stage.congestion.rpt
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
check_placement -verbose

# Gcell edges over their capacity, for the detailed routing stage's guard
set overflow 0
if {[file exists $reports/$stage.congestion.rpt]} {
  set overflow [regexp -all {violation type} [read [open $reports/$stage.congestion.rpt]]]
}
set file [open $reports/$stage.overflow w]
puts $file $overflow
close $file
puts "global route overflow: $overflow gcell edges"

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/save.tcl
