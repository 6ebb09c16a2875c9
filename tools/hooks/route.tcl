# =============================================================================
# route.tcl    layout tool's repair on extracted wires after routing
# =============================================================================

# laypnr's own command: repair, reroute and extract again, keeping a round
# only where it gains.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules] \
  -route_args [list -droute_end_iter $::env(DRT_END_ITER)]
