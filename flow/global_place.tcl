# =============================================================================
# global_place.tcl    timing-driven global placement and scan stitching
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
source $::env(FLOW_DIR)/save.tcl
