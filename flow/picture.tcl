# =============================================================================
# picture.tcl    layout picture of a stage's DEF
# =============================================================================

foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 $::env(PICTURE_PNG)
