# =============================================================================
# walker_place.tcl    functional patch, placement and incremental global route
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)

proc save_step {name} {
  write_db $::env(ECO_RESULTS)/$name.odb
  puts "eco: wrote $name.odb"
}

# =============================================================================
# Trigger-word reads before the patch
# =============================================================================

# The fire pick's path to the trigger-word SRAMs' pins, with placement
# estimates before and after the patch
set read_pins {}
foreach pin [get_pins -of_objects [get_cells *u_trigger_ram.u_macro]] {
  if {[regexp {/(addr_in|ce_in)} [get_full_name $pin]]} {
    lappend read_pins $pin
  }
}
estimate_parasitics -placement
report_checks -path_delay max -to $read_pins -group_path_count 3 -digits 1 > $reports/eco_walker_read_before.rpt

# =============================================================================
# Patch
# =============================================================================

# The same reserves as the base's global route
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(GRT_ADJUSTMENT_M6)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
global_route -start_incremental

# The fillers go, so that the new cells find free sites, and come back
# after routing.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers taken out"

source $::env(WALKER_PATCH)

# =============================================================================
# Frozen cells
# =============================================================================

# Every cell of the clock tree keeps its master and place, so that no repair
# sizes or moves it. The patch rewires clock gate enables first.
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr tree_cells
    }
  }
}
puts "eco: $tree_cells tree cells kept"


# The old cones' gates that drive nothing now are removed, back to the
# registers. Their input nets lose a load, so their wires are routed again.
set swept 0
set destroyed {}
set queue $patch_old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $destroyed $net] >= 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]
      || [regexp {^(TIE|DFF|SDF|ICG)} [$master getName]]} {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs > 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue $input
      lappend patch_touched_nets $input
    }
  }
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    set patch_touched_nets [lsearch -all -inline -not -exact $patch_touched_nets $net]
    lappend destroyed $net
    odb::dbNet_destroy $net
  }
  incr swept
}
puts "eco: $swept cells of the old cones removed"

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the middle of the placed cells and macros that its
# nets reach, in the order in which the patch made them, so that a cone
# gathers near its registers.
foreach inst [lreverse $patch_new_insts] {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [$owner getPlacementStatus] ne "NONE"} {
        set box [$owner getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "walker_place.tcl: [$inst getName] reaches no placed cell"
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Every other placed cell is locked while the new cells are legalized,
# then placed again as before.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $patch_new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $patch_new_insts] cells placed"
save_step eco_1_place

# =============================================================================
# Changed nets
# =============================================================================

set changed {}
foreach net $patch_touched_nets {
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}
foreach inst $patch_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
set wires 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: [llength $changed] nets changed, $wires wires taken out"
set names [open $reports/eco_nets.txt w]
foreach net $changed {
  puts $names [$net getName]
}
close $names

global_route -end_incremental

estimate_parasitics -placement
report_checks -path_delay max -to $read_pins -group_path_count 3 -digits 1 > $reports/eco_walker_read_after.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_walker_before_repair.rpt
puts [format "eco: WNS %.1f ps, hold %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]

# =============================================================================
# Repair
# =============================================================================

# The copied cones keep the sizes that synthesis gave them, so setup and
# hold are repaired on the global route's wires, in the changed
# neighbourhood only: the new cells and the logic cells that share a net
# with them. Every other cell is kept from repair here and after routing,
# because the routed base's slack is already signed off and the estimates
# of this step differ from its extracted wires. Cells that repair adds,
# resizes or rewires are legalized with the rest locked, and their nets are
# routed again.
set neighbourhood {}
foreach inst $patch_new_insts {
  dict set neighbourhood $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      set master [$owner getMaster]
      if {![$master isBlock] && ![$master isSequential] && ![$owner isDoNotTouch]} {
        dict set neighbourhood $owner 1
      }
    }
  }
}
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $neighbourhood $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "eco: [dict size $neighbourhood] cells open to repair, $kept more kept"
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}
set before [cell_state $block]

# Existing buffers, pin order and the clock tree are left as they are, and
# no gate is copied, so that the change stays small.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_last_gasp

set repaired {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne $master} {
    lappend repaired $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [cell_state $block]
set rerouted {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach net [lindex $state 2] {
    if {$net ne ""} {
      dict set rerouted $net 1
    }
  }
  if {[dict exists $before $name]} {
    foreach net [lindex [dict get $before $name] 2] {
      if {$net ne ""} {
        dict set rerouted $net 1
      }
    }
  }
}
set wires 0
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
global_route -end_incremental
puts "eco: [llength $repaired] cells added or resized by repair, $wires more wires taken out"

# =============================================================================
# Timing on estimated wires
# =============================================================================

estimate_parasitics -placement
report_checks -path_delay max -to $read_pins -group_path_count 3 -digits 1 > $reports/eco_walker_read_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_walker_paths.rpt
report_checks -path_delay max -through [get_cells eco_walker_*] -group_path_count 5 -digits 1 \
  > $reports/eco_walker_new.rpt
puts [format "eco_place: WNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
save_step eco_2_groute
