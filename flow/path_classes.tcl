# =============================================================================
# path_classes.tcl    worst setup path of each path class
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(FLOW_REPORTS)
set stage   $::env(FLOW_STAGE)

# A routed database is timed on its extracted wires with PATH_CLASSES_ROUTED=1.
if {[info exists ::env(PATH_CLASSES_ROUTED)] && $::env(PATH_CLASSES_ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Sources and ends
proc pins_of {cells pattern} {
  set found {}
  foreach pin [get_pins -of_objects $cells] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set trigger_read [pins_of [get_cells *u_trigger_ram.u_macro] {/(addr_in|ce_in)}]
set put_read     [pins_of [get_cells *u_put_ram.u_macro] {/(addr_in|ce_in)}]
set pick         [get_cells {u_fire_picker.priority_mask* u_trigger_table.g_entry*.u_entry.fired*}]
set queue_stage  [get_cells u_chain_walker.queue_stage_*]
set event_inputs [get_ports {tx_event_valid tx_event_data* rx_event_valid rx_event_data*}]
set event_ready  [get_ports {tx_event_ready rx_event_ready}]
set launch_out   [get_ports {launch_valid launch_data*}]

set classes [list \
  accumulate        [list -to [get_cells g_bank*.u_bank.result_value*]] \
  threshold_compare [list -from [get_cells u_update_bus.*] -to [get_cells u_trigger_table.g_entry*.u_entry.fired*]] \
  pick_trigger_sram [list -from $pick -to $trigger_read] \
  pick_put_sram     [list -from $pick -to $put_read] \
  queue_in          [list -to $queue_stage] \
  queue_out         [list -from $queue_stage] \
  walker_install    [list -from [get_cells u_chain_walker.*] -to [get_cells u_trigger_table.*]] \
  trigger_word      [list -from [get_cells *u_trigger_ram.u_macro] -to [get_cells u_trigger_table.*]] \
  launch_output     [list -to $launch_out] \
  launch_ready      [list -from [get_ports launch_ready]] \
  event_intake      [list -from $event_inputs] \
  event_ready       [list -to $event_ready] \
  command_port      [list -from [get_ports {cmd_valid cmd_data*}]] \
  any               [list] \
]

# Logic depth counts the cells between the startpoint's register or port and
# the endpoint, buffers and inverters included.
set summary [open $reports/$stage.classes w]
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    puts "path_classes: no path for class $name"
    exit 1
  }
  set path [lindex $paths 0]
  set cells {}
  foreach pin [[$path path] pins] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [$pin is_driver]} {
      lappend cells [get_full_name $instance]
    }
  }
  set depth [expr {[llength [lsort -unique $cells]] - 1}]
  set slack [sta::format_time [$path slack] 3]
  set line [format "%-18s slack %8s ps  depth %3d  %s -> %s" $name $slack $depth \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  puts $summary $line
  puts "$stage: $line"
  report_checks -path_delay max -group_path_count 1 -digits 1 -fields {cap slew fanout} {*}$options \
    > $reports/$stage.$name.rpt
}
close $summary
puts "$stage: path classes timed at the slow corner on the $wires"
