# =============================================================================
# check_design.tcl    constraints, supplies and placement of a stage
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set failures {}

# Every endpoint constrained, every clock defined
with_output_to_variable setup_report { check_setup -verbose }
set report [open $::env(FLOW_REPORTS)/check_setup.rpt w]
puts $report $setup_report
close $report
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_report] \n] 0]"
}

# Every supply pin on its net
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "open supply pin [$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins on no net"
}
# Cells join the rails only once they are legal.
set grid_options [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Macros fixed, standard cells legal after detailed placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
if {$::env(CHECK_LEGAL) && [catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_design: [llength $failures] failures"
}
puts "check_design: PASS"
