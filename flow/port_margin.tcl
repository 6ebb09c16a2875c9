# =============================================================================
# port_margin.tcl    slack at the event and launch ports
# =============================================================================

# EVENT_INPUT_PS and LAUNCH_OUTPUT_PS choose the budgets in the constraints.
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set stage $::env(FLOW_STAGE)
set reports $::env(FLOW_REPORTS)
set groups [dict create \
  command_inputs [list -from [get_ports {cmd_valid cmd_data[*]}]] \
  command_ready  [list -to [get_ports cmd_ready]] \
  event_inputs   [list -from [get_ports {tx_event_valid tx_event_data[*] rx_event_valid rx_event_data[*]}]] \
  event_ready    [list -to [get_ports {tx_event_ready rx_event_ready}]] \
  launch_outputs [list -to [get_ports {launch_valid launch_data[*]}]] \
  launch_ready   [list -from [get_ports launch_ready]] \
  ring_inputs    [list -from [get_ports {ring_in_valid ring_in_data[*]}]] \
  ring_outputs   [list -to [get_ports {ring_out_valid ring_out_data[*]}]] \
  all            {}]

set summary [open $reports/$stage.summary w]
puts $summary [format "%-16s %s" budgets "event inputs $event_input_ps ps, launch outputs $launch_output_ps ps"]
dict for {name selection} $groups {
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  if {$slack ne "none"} {
    set slack [format %.1f $slack]
  }
  puts $summary [format "%-16s worst setup slack %s ps" $name $slack]
  report_checks {*}$selection -path_delay max -format full_clock_expanded -digits 1 > $reports/$stage.$name.rpt
}
close $summary
