# =============================================================================
# clock_tree.tcl    clock tree slew, skew and insertion in one mode
# =============================================================================

set mode    $::env(CLOCK_MODE)
set corners $::env(CLOCK_CORNERS)
set output  $::env(CLOCK_OUTPUT)

# =============================================================================
# Design
# =============================================================================

foreach lef $::env(CLOCK_LEF) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

# Each corner is a scene of its own. The first Liberty file read sets the
# time unit, so the cells go ahead of the macros, whose views are in ns.
define_corners {*}$corners
set corner_cells {}
foreach corner $corners {
  set before [lmap library [get_libs *] {get_name $library}]
  foreach liberty $::env(CLOCK_LIBERTY_$corner) {
    read_liberty -corner $corner $liberty
  }
  foreach library [get_libs *] {
    if {[get_name $library] in $before} {
      continue
    }
    foreach cell [get_lib_cells -quiet [get_name $library]/*] {
      dict set corner_cells $corner [get_name $cell] 1
    }
  }
}

# Every cell but fillers, taps and decaps needs a timing view at each corner.
set masters {}
foreach inst [get_cells *] {
  dict set masters [get_property $inst ref_name] 1
}
foreach master [dict keys $masters] {
  set physical [[ord::get_db] findMaster $master]
  if {$physical ne "NULL" && [$physical getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  foreach corner $corners {
    if {![dict exists $corner_cells $corner $master]} {
      error "clock_tree.tcl: no Liberty view of $master at $corner"
    }
  }
}

# =============================================================================
# Constraints
# =============================================================================

# Every clock-path transition limit that the constraints set is recorded as
# the command runs, with its arguments as substituted.
set clock_path_limits {}
proc record_transition {command operation} {
  global clock_path_limits
  set words [lrange $command 1 end]
  if {"-clock_path" ni $words} {
    return
  }
  set value ""
  set objects {}
  foreach word $words {
    if {[string match -* $word]} {
      continue
    }
    if {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      lappend objects $word
    }
  }
  if {$value eq ""} {
    error "clock_tree.tcl: no value in [string range $command 0 120]"
  }
  set clocks {}
  foreach object $objects {
    foreach clock [get_clocks $object] {
      lappend clocks [get_name $clock]
    }
  }
  lappend clock_path_limits [list $value $clocks]
}
trace add execution set_max_transition enter record_transition

# The port budgets' reference registers play no part in clock slews, so the
# constraints are read as before the tree, which spares a timing update per
# corner, and the clocks are propagated afterwards.
set ::clock_tree_built 0
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
trace remove execution set_max_transition enter record_transition
set_propagated_clock [all_clocks]

# =============================================================================
# Parasitics
# =============================================================================

# A placed layout has no wires to extract, so its parasitics are estimated
# from placement when no SPEF is given.
if {$::env(CLOCK_SET_RC) eq ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_SPEF_$corner)
  }
  set parasitics spef
} else {
  source $::env(CLOCK_SET_RC)
  estimate_parasitics -placement
  set parasitics estimated
}

# Reports and properties are in the user time unit.
set to_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# =============================================================================
# Clock network pins
# =============================================================================

proc pin_kind {pin} {
  set inst [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  if {[get_property $inst is_macro] || ($master ne "NULL" && [$master isBlock])} {
    return macro
  }
  if {[get_property $inst is_clock_gate]} {
    return gate
  }
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    return buffer
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return logic
}

# The largest rise or fall slew of the pin in one scene.
proc scene_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  set values [regexp -all -inline {:(-?[0-9.]+)} $text]
  if {![llength $values]} {
    error "clock_tree.tcl: unread slew of [get_full_name $pin] at $corner: $text"
  }
  set slews [lmap {match value} $values {set value}]
  return [tcl::mathfunc::max {*}$slews]
}

set results [open $output w]
puts $results "# mode $mode parasitics $parasitics"

# The timer gives no net of a top-level port, so that one comes from the
# database by name. The tree's dummy loads drive no net.
proc driven_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL}} {
    return $net
  }
  if {![get_property $pin is_port]} {
    return {}
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_tree.tcl: no net on [get_full_name $pin]"
  }
  return [get_nets [[$bterm getNet] getName]]
}

# The tree is walked from each clock source through buffers, inverters and
# clock gates, and stops at register and macro clock pins. The walk follows
# the netlist rather than the timer's clock network, because asking the timer
# which clocks reach a pin costs a delay calculation of the whole layout.
set tree {}
set seen {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend tree [list $source port [get_name $clock]]
    lappend pending [list $source [get_name $clock]]
  }
}
while {[llength $pending]} {
  lassign [lindex $pending end] driver name
  set pending [lrange $pending 0 end-1]
  set net [driven_net $driver]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[dict exists $seen $load]} {
      continue
    }
    dict set seen $load 1
    set kind [pin_kind $load]
    lappend tree [list $load $kind $name]
    if {$kind in {register macro}} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
      if {[dict exists $seen $output]} {
        continue
      }
      if {$kind eq "logic" && [get_property $output clocks] eq ""} {
        continue
      }
      dict set seen $output 1
      lappend tree [list $output $kind $name]
      lappend pending [list $output $name]
    }
  }
}
if {[llength $tree] <= [llength [all_clocks]]} {
  error "clock_tree.tcl: no instance pin of the layout carries a clock"
}

foreach entry $tree {
  lassign $entry pin kind names
  foreach corner $corners {
    set slew [expr {[scene_slew $pin $corner] * $to_ps}]
    puts $results [join [list pin $mode $corner $kind [get_full_name $pin] $names [format %.2f $slew]] "\t"]
  }
}

# =============================================================================
# Limits
# =============================================================================

foreach entry $clock_path_limits {
  lassign $entry value clocks
  foreach corner $corners {
    puts $results [join [list limit $mode $corner [join $clocks ,] \
      [format %.2f [expr {$value * $to_ps}]]] "\t"]
  }
}

# =============================================================================
# Insertion delay and skew
# =============================================================================

# The latency of each register clock pin is read from its early and late
# arrivals of the rising clock edge in every scene. The skew given is the
# spread of latency over the clock's registers, which bounds the skew of any
# launch and capture pair.
set latency {}
foreach pin [all_registers -clock_pins] {
  # Reading a pin's arrival searches only the levels up to that pin.
  get_property $pin arrival_max_rise
  get_property $pin arrival_min_rise
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} {
        continue
      }
      if {$mark ne "^"} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) / 1e-12}]
      dict set latency $corner $name $side $pin $time
    }
    $paths finish
  }
}

foreach corner $corners {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $latency $corner $name min] || ![dict exists $latency $corner $name max]} {
      error "clock_tree.tcl: clock $name reaches no register at $corner"
    }
    set early [tcl::mathfunc::min {*}[dict values [dict get $latency $corner $name min]]]
    set late [tcl::mathfunc::max {*}[dict values [dict get $latency $corner $name max]]]
    set sinks [dict size [dict get $latency $corner $name max]]
    puts $results [join [list clock $mode $corner $name $sinks [format %.2f $early] [format %.2f $late] \
      [format %.2f [expr {$late - $early}]]] "\t"]

    # The timer passes no rising edge through a clock gate whose test enable
    # is held at 1, so in shift mode the gated registers have no arrival.
    set reached [llength [all_registers -clock $name -clock_pins]]
    if {$reached > $sinks} {
      puts $results [join [list note $mode $corner $name [expr {$reached - $sinks}]] "\t"]
    }
  }
}
close $results
puts "clock_tree.tcl: [llength $tree] clock pins in $mode"
