# =============================================================================
# repair_timing.tcl    setup repair on the placed design
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/save.tcl
