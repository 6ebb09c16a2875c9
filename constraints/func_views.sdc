# =============================================================================
# func_views.sdc    functional constraints for the block's timing views
# =============================================================================

# The timing model counts the clock port's driving cell into every arc, about
# 25 ps on ASAP7, so a top level would read hold at the block better than it
# is. The views therefore take the functional constraints without their
# set_driving_cell line, which no later command can undo. Sign-off and the
# hand-off SDC keep the driver.
set views_channel [open [file join [file dirname [info script]] func.sdc]]
set views_constraints [read $views_channel]
close $views_channel

if {[regsub -all -line {^set_driving_cell .*$} $views_constraints {} views_constraints] != 1} {
  error "func_views.sdc: func.sdc must hold exactly one set_driving_cell line"
}
eval $views_constraints
