# =============================================================================
# hold_on_setup.tcl    hold buffers on the worst setup paths
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(FLOW_REPORTS)
set stage   $::env(FLOW_STAGE)

if {[info exists ::env(PATH_CLASSES_ROUTED)] && $::env(PATH_CLASSES_ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Hold repair names its cells hold*. On each path the output line of such a
# cell carries its delay. Every path group gives its 20 worst, and the 20
# worst of all are kept.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  > $reports/$stage.setup20.rpt

set report [open $reports/$stage.hold_on_setup w]
puts $report [format "%-4s %9s %6s %9s  %s" rank "slack ps" holds "delay ps" "startpoint -> endpoint"]
set rank 0
set total 0
set channel [open $reports/$stage.setup20.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set cells 0
    set delay 0.0
  } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
  } elseif {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+) [v^] (hold\S*)/Y } $line -> cell_delay time cell]} {
    incr cells
    set delay [expr {$delay + $cell_delay}]
  } elseif {[regexp {^\s+(-?[\d.]+)\s+slack } $line -> slack] && $rank < 20} {
    incr rank
    incr total $cells
    puts $report [format "%-4d %9.1f %6d %9.1f  %s -> %s" $rank $slack $cells $delay $start $end]
  }
}
close $channel
puts $report "hold cells on the $rank worst setup paths: $total"
close $report
puts "$stage: $total hold cells on the $rank worst setup paths"
