# =============================================================================
# repair_design.tcl    slew, load and fanout repair after placement
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
# scan_en is held by case analysis in this mode, but it reaches every flop
# and must still get its buffer tree.
repair_design -case_ports

estimate_parasitics -placement
source $::env(FLOW_DIR)/save.tcl
