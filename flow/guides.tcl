# =============================================================================
# guides.tcl    routing guides of a global route's database
# =============================================================================

foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_db $::env(FLOW_IN)
write_guides $::env(GUIDES_OUT)
