# =============================================================================
# put_spares.tcl    new cells of the put-field patch onto spares in reach
# =============================================================================

# Sourced by put_place.tcl once the new cells are placed and repaired. A new
# cell whose function a free spare of the level has (the same cell class,
# any drive or threshold voltage) takes that spare instead, when the spare
# lies within PUT_SPARE_REACH_UM of the cell's place and the cell's worst
# setup slack on the global route's wires is at least PUT_SPARE_SLACK_PS,
# since a spare is a small LVT cell placed elsewhere. The spare keeps its
# place; its inputs leave the cluster's tie net. Each spare used is replaced
# in kind by a new spare in fill beside it, inputs on the same tie net, and
# the list goes to put_spares.txt.

set spare_reach  [expr {$::env(PUT_SPARE_REACH_UM) * $dbu}]
set spare_margin $::env(PUT_SPARE_SLACK_PS)

proc spare_kind {master} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares by kind: combinational, with no net on their output
set free_spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "spare_*" [$inst getName]] || [$master isSequential] || [regexp {^TIE} [$master getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free_spares [spare_kind [$master getName]] $inst
  }
}

estimate_parasitics -global_routing
set spare_list [open $reports/put_spares.txt w]
puts $spare_list "# new cell, its master, spare used, spare master, distance um, setup slack ps, replacement"
set spares_used 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set kind [spare_kind [[$inst getMaster] getName]]
  if {![dict exists $free_spares $kind] || [string match "spare_*" [$inst getName]]} {
    continue
  }
  # Worst setup slack through the cell, at its output
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set value [get_property $pin slack_max]
      if {$value ne "" && $value ne "INF" && $value < $slack} {
        set slack $value
      }
    }
  }
  if {$slack < $spare_margin} {
    continue
  }
  lassign [inst_centre $inst] x y
  set best NULL
  set best_distance 1e18
  foreach spare [dict get $free_spares $kind] {
    lassign [inst_centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "NULL" || $best_distance > $spare_reach} {
    continue
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]

  # The spare takes the cell's nets; its inputs leave the tie net.
  set tie NULL
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $iterm disconnect
    }
  }
  if {$tie eq "NULL"} {
    error "put_spares.tcl: spare [$best getName] has no tie net"
  }
  lappend patch_touched_nets $tie
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set target [$best findITerm $pin]
    if {$target eq "NULL"} {
      error "put_spares.tcl: spare [$best getName] has no pin $pin"
    }
    $iterm disconnect
    $target connect $net
  }
  $best setDoNotTouch 1
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  odb::dbInst_destroy $inst

  # A new spare of the same kind beside the used one, placed by the
  # legalizer into the nearest fill
  set replacement [odb::dbInst_create $block [$best getMaster] "[$best getName]_r"]
  if {$replacement eq "NULL"} {
    error "put_spares.tcl: could not replace [$best getName]"
  }
  set location [$best getLocation]
  $replacement setLocation [lindex $location 0] [lindex $location 1]
  $replacement setPlacementStatus PLACED
  foreach iterm [$replacement getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie
    }
  }
  $replacement setDoNotTouch 1
  puts $spare_list [format "%s %s %s %s %.2f %.1f %s" $name $master [$best getName] [[$best getMaster] getName] \
    [expr {double($best_distance) / $dbu}] $slack [$replacement getName]]
  incr spares_used
}
close $spare_list
puts "put: $spares_used new cells mapped onto spares within $::env(PUT_SPARE_REACH_UM) um, each spare replaced in kind"
