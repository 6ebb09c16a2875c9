# =============================================================================
# eco_place.tcl    launch pins, port cells and incremental global route
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

proc save_step {name} {
  write_db $::env(ECO_RESULTS)/$name.odb
  puts "eco: wrote $name.odb"
}

# =============================================================================
# Frozen cells
# =============================================================================

# Every cell on a clock net keeps its master and place, so that no repair
# sizes or moves the tree.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [lsearch -exact $clock_cells $inst] < 0} {
      lappend clock_cells $inst
    }
  }
}
set tree_cells 0
foreach inst $clock_cells {
  if {[regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
puts "eco: [llength $clock_cells] cells on clock nets, $tree_cells tree cells kept"

# =============================================================================
# Launch pins
# =============================================================================

source $::env(ECO_PINS)

global_route -start_incremental

set moved_nets {}
set port_cells {}
dict for {name place} $eco_pins {
  lassign $place layer x y width height
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco_place.tcl: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
  set net [$bterm getNet]
  lappend moved_nets $net
  foreach iterm [$net getITerms] {
    lappend port_cells [list [$iterm getInst] $x]
  }
}
puts "eco: [dict size $eco_pins] launch pins placed"

# =============================================================================
# Port cells
# =============================================================================

# The cell on each launch port net goes to the bottom rows under its pin.
# Only the fillers of the south strip's east half are taken out, so fill
# elsewhere stays as the base has it.
set strip_top [expr {int(20.0 * $dbu)}]
set east_half [expr {[[$block getDieArea] dx] / 2 - int(10.0 * $dbu)}]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $strip_top && [$box xMax] > $east_half} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers taken out of the south strip"

set core_bottom [[$block getCoreArea] yMin]
set moved {}
foreach entry $port_cells {
  lassign $entry inst x
  if {[lsearch -exact $moved $inst] >= 0} {
    continue
  }
  if {[$inst isFixed] || [$inst isDoNotTouch]} {
    error "eco_place.tcl: port cell [$inst getName] is fixed or part of the tree"
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x * $dbu) - $width / 2}] $core_bottom
  $inst setPlacementStatus PLACED
  lappend moved $inst
}
puts "eco: [llength $moved] port cells moved"

# Every other placed cell is locked while the port cells are legalized,
# then placed again as before.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
save_step eco_1_place

# =============================================================================
# Changed nets
# =============================================================================

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $moved_nets $net] < 0} {
      lappend moved_nets $net
    }
  }
}
set wires 0
foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: [llength $moved_nets] nets changed, $wires wires taken out"
set names [open $reports/eco_nets.txt w]
foreach net $moved_nets {
  puts $names [$net getName]
}
close $names

global_route -end_incremental

# =============================================================================
# Timing on estimated wires
# =============================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -to [get_ports {launch_valid launch_data[*]}] -digits 1 \
  > $reports/eco_launch.rpt
report_checks -path_delay max -from [get_ports launch_ready] -digits 1 >> $reports/eco_launch.rpt
report_checks -path_delay max -from [get_ports {tx_event_valid tx_event_data[*] rx_event_valid rx_event_data[*]}] \
  -digits 1 > $reports/eco_event.rpt
puts [format "eco_place: WNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
save_step eco_2_groute
