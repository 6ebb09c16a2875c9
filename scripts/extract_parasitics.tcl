# =============================================================================
# extract_parasitics.tcl    SPEF of a routed layout
# =============================================================================

foreach lef $::env(EXTRACT_LEF) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
