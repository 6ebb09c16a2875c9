# =============================================================================
# save.tcl    database, DEF and timing summary at the end of a stage
# =============================================================================

set stage $::env(FLOW_STAGE)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Timing summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/$stage.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Standard cells without taps, and utilization as cells, taps and macros over
# the core. Fillers count for neither.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used_area [expr {$used_area + $area}]
  if {![$master isBlock] && [$master getName] ne $::env(TAP_CELL)} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/$stage.summary w]
puts $summary [format "stage %s wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f utilization %.3f" \
  $stage $wns $tns $hold $cells $cell_area [expr {$used_area / $core_area}]]
close $summary
puts [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $wns $tns $hold]

write_db  $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells $::env(TAP_CELL) $results/$stage.v
