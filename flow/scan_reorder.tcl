# =============================================================================
# scan_reorder.tcl    scan chains regrouped by clock leaf after the tree
# =============================================================================

# Each chain keeps its flops and ends, and its flops are regrouped so that
# neighbours share a leaf of the clock tree. A scan path between leaves
# sees their skew with no logic to cover it and needs hold buffers.

set block [ord::get_db_block]
set stage_pattern {^(.*)\.stage\\?\[(\d+)\\?\]}

# =============================================================================
# Chains as stitched
# =============================================================================

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan flops whose SI is reached from a net, through buffers and inverters
set ::passed {}
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend ::passed $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chains {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan_reorder.tcl: chain $index forks after [llength $chain] flops"
    }
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  lappend chains $chain
}

# =============================================================================
# Regroup
# =============================================================================

# A synchronizer's stages move as one unit, so that its scan path still
# follows its data path and no chain ends on its first stage.
estimate_parasitics -placement
proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set regrouped {}
foreach chain $chains {
  set units {}
  set unit {}
  set prefix ""
  foreach inst $chain {
    set match [regexp $::stage_pattern [$inst getName] -> name stage]
    if {$match && $stage > 0 && $name eq $prefix} {
      lappend unit $inst
      continue
    }
    if {[llength $unit]} {
      lappend units $unit
    }
    set unit [list $inst]
    set prefix [expr {$match ? $name : ""}]
  }
  lappend units $unit

  # Latest leaf first, so that each scan path between leaves runs from a
  # later clock to an earlier one, the safe way for hold.
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [leaf [lindex $unit 0]] $unit
  }
  set keyed {}
  dict for {key members} $groups {
    set pin [get_pins "[[lindex $members 0 0] getName]/CLK"]
    lappend keyed [list [get_property $pin arrival_max_rise] $key]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    foreach unit [dict get $groups [lindex $entry 1]] {
      lappend order {*}$unit
    }
  }
  lappend regrouped [list $order [dict size $groups]]
}

# =============================================================================
# Connections
# =============================================================================

proc qn_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# The ports keep their own buffers: a chain starts behind the input port's
# buffer and ends in front of the output port's.
proc port_buffer {net direction} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    if {$direction eq "in" && [$term isInputSignal] && [llength [$net getITerms]] == 1} {
      return [[$inst findITerm Y] getNet]
    }
    if {$direction eq "out" && [$term isOutputSignal]} {
      return [$inst findITerm A]
    }
  }
  return ""
}

set report [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).scan_order.rpt w]
set index 0
foreach entry $regrouped {
  lassign $entry chain leaves
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffered [port_buffer $net in]
  if {$buffered ne ""} {
    set net $buffered
  }
  set previous ""
  foreach inst $chain {
    set match [regexp $stage_pattern [$inst getName] -> name stage]
    if {$previous eq "" || !$match || $stage == 0} {
      set term [$inst findITerm SI]
      $term disconnect
      $term connect $net
    }
    set net [qn_net $block $inst]
    set previous $inst
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set input [port_buffer [$port getNet] out]
  if {$input ne ""} {
    $input disconnect
    $input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  puts $report "chain $index flops [llength $chain] leaves $leaves"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

# Buffers and inverters that drove only the old scan paths
set removed 0
set again 1
set passed [lsort -unique $::passed]
while {$again} {
  set again 0
  set kept {}
  foreach inst $passed {
    set used 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        if {[llength [$net getBTerms]] > 0} {
          set used 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
      }
    }
    if {$used} {
      lappend kept $inst
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        odb::dbNet_destroy [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
  set passed $kept
}
puts "scan_reorder: [llength $regrouped] chains regrouped by clock leaf, $removed repeaters removed"
