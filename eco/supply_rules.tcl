# =============================================================================
# supply_rules.tcl    supply connection rules on a database read from DEF
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

# A database read from DEF has its supply pins joined but no rules, so a
# later global_connect joins no cell that a stage adds, fill included.
set block [ord::get_db_block]
proc open_supply_pins {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  return $open
}
set before [open_supply_pins $block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set after [open_supply_pins $block]
puts "supply: $before supply pins open before the rules, $after after"
if {$after != 0} {
  error "supply_rules.tcl: $after supply pins on no net"
}
write_db $::env(FLOW_OUT)
