# =============================================================================
# detail_route.tcl    detailed routing and repair on extracted wires
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(FLOW_REPORTS)
set stage $::env(FLOW_STAGE)

# =============================================================================
# Route
# =============================================================================

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter $::env(DRT_END_ITER) \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair on extracted wires, where the layout tool offers it
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
source $::env(FLOW_DIR)/save.tcl
