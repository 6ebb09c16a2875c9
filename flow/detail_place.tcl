# =============================================================================
# detail_place.tcl    legal placement of all standard cells
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/save.tcl
