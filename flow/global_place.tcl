# =============================================================================
# global_place.tcl    timing-driven global placement and scan stitching
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

# A level may also ask for routability, which spreads cells where the
# placement's own route estimate is crowded.
set place_options {}
if {$::env(PLACE_ROUTABILITY)} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
source $::env(FLOW_DIR)/save.tcl
