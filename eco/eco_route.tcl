# =============================================================================
# eco_route.tcl    routing, repair, fill and hand-off of the ECO
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set block   [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set final   $::env(FLOW_FINAL)

proc save_step {name} {
  write_db $::env(ECO_RESULTS)/$name.odb
  puts "eco: wrote $name.odb"
}

# The tree's cells are kept as in the placement step, which the database
# carries, and counted again here.
set kept 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    incr kept
  }
}
puts "eco: $kept cells kept from repair"
if {$kept == 0} {
  error "eco_route.tcl: no tree cell is kept from repair"
}

# =============================================================================
# Route
# =============================================================================

# Only the nets without wires are routed. The rest keep the base's wires.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
detailed_route -output_drc $reports/eco_3_route.drc.rpt -droute_end_iter $::env(DRT_END_ITER) \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
save_step eco_3_route

# =============================================================================
# Repair
# =============================================================================

if {![info exists ::env(ROUTE_HOOK)] || $::env(ROUTE_HOOK) eq ""} {
  error "eco_route.tcl: no repair on extracted wires"
}

# The spare cells of the frozen base stay tied as they are. Without this the
# repair gave the spare flops' clock pins tie cells of their own on the
# release 1.7 revised top, a change of the frozen clock tree.
set spare_ties [get_nets -quiet spare_*_tie*]
if {[llength $spare_ties] > 0} {
  set_dont_touch $spare_ties
}
source $::env(ROUTE_HOOK)
save_step eco_4_repair

# =============================================================================
# Fill and checks
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $reports/eco_5_final.drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# =============================================================================
# Hand-off
# =============================================================================

file mkdir $final
write_def $final/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final/final.v

extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
report_checks -path_delay max -to [get_ports {launch_valid launch_data[*]}] -digits 1 > $reports/eco_launch.rpt
report_checks -path_delay max -from [get_ports launch_ready] -digits 1 >> $reports/eco_launch.rpt
report_checks -path_delay max -from [get_ports {tx_event_valid tx_event_data[*] rx_event_valid rx_event_data[*]}] \
  -digits 1 > $reports/eco_event.rpt
source $::env(FLOW_DIR)/save.tcl
