# =============================================================================
# repair_design.tcl    slew, load and fanout repair after placement
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

# Every port that switches gets a buffer of its own, as sign-off asks. The
# layout constraints leave scan_en free, so its port is buffered too.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
source $::env(FLOW_DIR)/save.tcl
