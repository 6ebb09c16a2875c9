# =============================================================================
# put_place.tcl    put-field hold patch into a spare level, placement frozen
# =============================================================================

# Release 1.3: the late-select patch of scripts/hold_select.py goes into a
# routed spare level. Every cell of the level keeps its place; the new
# cells go into fill beside their loads. Repair may size and buffer the new
# cells only; an existing cell may then change its master within its own
# footprint (the threshold voltage swaps of setup repair, and a few drive
# changes of the same width), and each such change is listed. A start cell
# that repair shifts to make room is put back. The changed nets and the new
# cells are written for the held routing step (held_route.tcl).

source $::env(FLOW_DIR)/load.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set results $::env(FLOW_RESULTS)
set stage   $::env(FLOW_STAGE)

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}
set start [cell_state $block]

# The fire pick's paths to the put-field SRAMs' pins, before the patch, on
# the routed wires
set read_pins {}
foreach pin [get_pins -of_objects [get_cells *u_put_ram.u_macro]] {
  if {[regexp {/(addr_in|ce_in)} [get_full_name $pin]]} {
    lappend read_pins $pin
  }
}
proc read_slack {pins} {
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
report_checks -path_delay max -to $read_pins -group_path_count 3 -digits 1 > $reports/put_read_before.rpt
puts [format "put: fire pick to put-field SRAM pins %.1f ps before the patch (extracted)" \
  [read_slack $read_pins]]

# =============================================================================
# Patch
# =============================================================================

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(GRT_ADJUSTMENT_M6)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
global_route -start_incremental

# The fillers go, so that the new cells find free sites, and come back
# after placement.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "put: $fillers fillers taken out"

source $::env(PUT_PATCH)

# The held branch has the put-field compare in front of a copy of the
# picker, so it must be faster than the 1.1 picker that it stands beside:
# every new cell takes its SLVT flavour, in the same footprint.
set flavoured 0
foreach inst $patch_new_insts {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} fast] && $fast ne $name} {
    set master [[ord::get_db] findMaster $fast]
    if {$master eq "NULL"} {
      error "put_place.tcl: no SLVT flavour $fast of $name"
    }
    $inst swapMaster $master
    incr flavoured
  }
}
puts "put: $flavoured new cells took their SLVT flavour"

# Every existing cell is kept from repair; the clock tree stays as it is.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
set held_insts {}
set kept 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $patch_new_insts $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    incr kept
  }
}
puts "put: $kept existing cells kept from repair"

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the middle of the placed cells and macros that its
# nets reach, the endpoints' selects first and then the held branch back
# from them, so that a cone gathers near its loads.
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
    error "put_place.tcl: [$inst getName] reaches no placed cell"
  }
  $inst setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
    [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  $inst setPlacementStatus PLACED
}

# Start cells that stand elsewhere than at the start: each step's count is
# printed, and put_back returns them before the last legalization.
proc moved_cells {block start} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getLocation] ne [lindex [dict get $start $name] 1]} {
      lappend moved $inst
    }
  }
  return $moved
}
proc report_moved {block start step} {
  puts "put: [llength [moved_cells $block $start]] start cells off their place after $step"
}

proc legalize_new {block keep} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Cells that may move: the new ones, and those that repair adds
proc movable {block start} {
  set keep {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set keep [$inst getName] 1
    }
  }
  return $keep
}
# Every start cell is locked, and the new cells are drawn to the least wire
# length from there (the placer's bound-to-bound model, no spreading), then
# legalized into the fill.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $patch_new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_nesterov_place -initial_place_max_iter 20
# With PUT_SPREAD_DENSITY set, the new cells are then spread to that
# density, routes considered, around the locked cells.
if {[info exists ::env(PUT_SPREAD_DENSITY)] && $::env(PUT_SPREAD_DENSITY) ne ""} {
  global_placement -incremental -routability_driven -density $::env(PUT_SPREAD_DENSITY)
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
legalize_new $block [movable $block $start]
check_placement -verbose
puts "put: [llength $patch_new_insts] cells placed"

# =============================================================================
# Changed nets, global route
# =============================================================================

proc changed_nets {block start} {
  set changed {}
  set now [cell_state $block]
  dict for {name state} $now {
    if {[dict exists $start $name] && [dict get $start $name] eq $state} {
      continue
    }
    # A threshold voltage swap keeps the footprint and pins, so its wires
    # stay.
    if {[dict exists $start $name]} {
      set before [dict get $start $name]
      if {[lrange $before 1 2] eq [lrange $state 1 2]
          && [regsub {_ASAP7_75t_[A-Z]+$} [lindex $before 0] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} [lindex $state 0] {}]} {
        continue
      }
    }
    foreach net [lindex $state 2] {
      if {$net ne ""} {
        dict set changed $net 1
      }
    }
    if {[dict exists $start $name]} {
      foreach net [lindex [dict get $start $name] 2] {
        if {$net ne ""} {
          dict set changed $net 1
        }
      }
    }
  }
  set signal {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend signal $net
    }
  }
  return $signal
}
proc unwire {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set changed [changed_nets $block $start]
puts "put: [llength $changed] nets changed, [unwire $changed] wires taken out"
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/put_before_repair.rpt
puts [format "put: WNS %.1f ps, hold %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]

# =============================================================================
# Repair
# =============================================================================

# New cells: sizes, buffers (the hold's selects reach every changed
# endpoint) and hold. Existing cells: only a threshold voltage swap in the
# same footprint, for setup.
global_route -start_incremental
repair_design
report_moved $block $start "repair_design"
repair_timing -setup -setup_margin $::env(PUT_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
report_moved $block $start "setup repair"
foreach inst $held_insts {
  set master [$inst getMaster]
  if {![dict exists $clock_cells [$inst getName]] && ![$master isBlock] && ![$master isSequential]
      && ![regexp {^(TIE|TAP|spare_)} [$master getName]] && ![string match "spare_*" [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing -setup -setup_margin $::env(PUT_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint
report_moved $block $start "threshold voltage swaps"
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_last_gasp -skip_cell_moves -skip_placing_again
report_moved $block $start "hold repair"

legalize_new $block [movable $block $start]
check_placement -verbose
report_moved $block $start "legalization"

# New cells onto spares in reach, and the used spares replaced
source $::env(PUT_SPARES_TCL)
legalize_new $block [movable $block $start]
check_placement -verbose
report_moved $block $start "spare mapping"

# A start cell that a step moved goes back to its place, and the new cells
# are legalized around it.
set put_back [moved_cells $block $start]
foreach inst $put_back {
  set place [lindex [dict get $start [$inst getName]] 1]
  $inst setLocation [lindex $place 0] [lindex $place 1]
}
if {[llength $put_back] > 0} {
  legalize_new $block [movable $block $start]
  check_placement -verbose
}
puts "put: [llength $put_back] start cells put back in their places"

set changed [changed_nets $block $start]
puts "put: [llength $changed] nets changed after repair, [unwire $changed] more wires taken out"
global_route -end_incremental

# Every existing cell must stand where it stood, and may change its master
# only within its footprint (the threshold voltage swaps of setup repair).
set now [cell_state $block]
set swapped 0
set list [open $reports/put_vt_swaps.txt w]
dict for {name state} $start {
  if {![dict exists $now $name]} {
    error "put_place.tcl: $name was removed"
  }
  set after [dict get $now $name]
  if {[lindex $after 1] ne [lindex $state 1]} {
    error "put_place.tcl: $name moved from [lindex $state 1] to [lindex $after 1]"
  }
  if {[lindex $after 0] ne [lindex $state 0]} {
    set old [lindex $state 0]
    set new [lindex $after 0]
    set old_master [[ord::get_db] findMaster $old]
    set new_master [[ord::get_db] findMaster $new]
    if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
      error "put_place.tcl: $name changed from $old to $new, out of its footprint"
    }
    puts $list "$name $old $new"
    incr swapped
  }
}
close $list
puts "put: $swapped existing cells changed master in their footprint (put_vt_swaps.txt)"

# =============================================================================
# Timing on estimated wires, fill and hand-off to the held routing
# =============================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -to $read_pins -group_path_count 3 -digits 1 > $reports/put_read_after.rpt
puts [format "put: fire pick to put-field SRAM pins %.1f ps after the patch (global route)" [read_slack $read_pins]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/put_paths.rpt
report_checks -path_delay max -through [get_cells $::env(PUT_PREFIX)_*] -group_path_count 5 -digits 1 \
  > $reports/put_new.rpt
puts [format "put: WNS %.1f ps, hold %.1f ps after repair (global route)" [sta::worst_slack -max] \
  [sta::worst_slack -min]]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/$stage.odb
write_def $results/$stage.def
file mkdir $::env(FLOW_FINAL)
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(FLOW_FINAL)/final.v
set names [open $results/$stage.nets w]
foreach net [changed_nets $block $start] {
  puts $names [$net getName]
}
close $names

# The new cells, whose pins the held routing must be able to reach
set names [open $results/$stage.insts w]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $names [$inst getName]
  }
}
close $names
