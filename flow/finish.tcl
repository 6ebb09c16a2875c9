# =============================================================================
# finish.tcl    fill, final checks and hand-off files
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(FLOW_REPORTS)
set stage $::env(FLOW_STAGE)
set final $::env(FLOW_FINAL)

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only, because decaps placed after routing can break spacing
# to the wires. The taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# =============================================================================
# Checks
# =============================================================================

detailed_route -check_only -output_drc $reports/$stage.drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# =============================================================================
# Hand-off
# =============================================================================

# The DEF is written ahead of extraction, so it keeps the wires exactly as
# routed.
file mkdir $final
write_def $final/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final/final.v

extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
source $::env(FLOW_DIR)/save.tcl
