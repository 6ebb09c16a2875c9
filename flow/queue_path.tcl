# =============================================================================
# queue_path.tcl    worst paths of the walker's queue read
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(FLOW_REPORTS)
set stage   $::env(FLOW_STAGE)

# The queue read's stage registers: paths into them carry the queue's choice
# of walk or ARM, and paths out of them the second install's word select,
# history compare and entry select.
set queue_stage [get_cells u_chain_walker.queue_stage_*]
if {[llength $queue_stage] == 0} {
  puts "queue_path: no queue stage registers in $::env(FLOW_IN)"
  exit 1
}

extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules

report_checks -path_delay max -to $queue_stage -group_path_count 1 -digits 1 > $reports/$stage.into.rpt
report_checks -path_delay max -from $queue_stage -group_path_count 1 -digits 1 > $reports/$stage.from.rpt

foreach {direction option} {into -to from -from} {
  set path [lindex [find_timing_paths -path_delay max $option $queue_stage] 0]
  set slack [sta::format_time [$path slack] 3]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  puts "$stage: queue read, worst path $direction its stage, extracted wires, slack $slack ps, $start to $end"
}
