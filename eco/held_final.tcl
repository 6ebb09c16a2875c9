# =============================================================================
# held_final.tcl    final database and checks of a held-route ECO
# =============================================================================

foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
define_corners slow fast
foreach liberty $::env(FLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(FLOW_LIBERTY_FAST) {
  read_liberty -corner fast $liberty
}
read_def $::env(FLOW_IN)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
source $::env(FLOW_DIR)/save.tcl
