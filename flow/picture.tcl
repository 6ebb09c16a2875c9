# =============================================================================
# picture.tcl    layout picture of a stage's DEF
# =============================================================================

foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(PICTURE_PNG)
