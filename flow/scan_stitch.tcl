# =============================================================================
# scan_stitch.tcl    scan chains stitched by placement
# =============================================================================

set block [ord::get_db_block]

# =============================================================================
# Flops by clock domain
# =============================================================================

# Chain 15 takes the ring clock's flops and chains 0 to 14 the core clock's,
# so that no chain crosses a domain.
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}

# The stages of one synchronizer stay together and in order, so that each
# stage but the last feeds only the next one. The database keeps the escaped
# brackets of flattened names.
set stage_pattern {^(.*)\.stage\\?\[(\d+)\\?\]}
set units [dict create core {} ring {}]
set synchronizers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set domain [expr {[dict exists $ring_flops $name] ? "ring" : "core"}]
  if {[regexp $stage_pattern $name -> prefix stage]} {
    dict lappend synchronizers [list $domain $prefix] [list $stage $inst]
  } else {
    dict lappend units $domain [list $inst]
  }
}
dict for {key stages} $synchronizers {
  lassign $key domain prefix
  set members {}
  foreach stage [lsort -integer -index 0 $stages] {
    lappend members [lindex $stage 1]
  }
  dict lappend units $domain $members
}

# =============================================================================
# Order by location
# =============================================================================

# A serpentine over rows of the core, so that neighbours in a chain are
# neighbours on the die.
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(10.0 * $dbu)}]
proc serpentine {units row_height} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# =============================================================================
# Chains
# =============================================================================

set core_units [serpentine [dict get $units core] $row_height]
set core_count 0
foreach unit $core_units {
  incr core_count [llength $unit]
}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set target [expr {($core_count + $core_chains - 1) / $core_chains}]
set chains {}
set chain {}
foreach unit $core_units {
  lappend chain {*}$unit
  if {[llength $chain] >= $target && [llength $chains] < $core_chains - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
set chain {}
foreach unit [serpentine [dict get $units ring] $row_height] {
  lappend chain {*}$unit
}
lappend chains $chain
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "scan_stitch.tcl: [llength $chains] chains built"
}

# =============================================================================
# Connections
# =============================================================================

proc flop_output {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. Their tie cells go once the chains
# drive the ports.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach term [$old getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach term [$old getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

proc port_input {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
set order [open $::env(FLOW_REPORTS)/scan_order.rpt w]
set index 0
foreach chain $chains {
  set net [port_input $block "scan_in\[$index\]"]
  set previous ""
  foreach inst $chain {
    set name [$inst getName]
    if {$previous ne "" && [regexp $stage_pattern $name -> prefix stage] && $stage > 0} {
      # Inside a synchronizer the scan path follows the data path.
      set net [[$inst findITerm D] getNet]
    }
    [$inst findITerm SI] connect $net
    set net [flop_output $block $inst]
    set previous $inst
  }
  drive_port $block "scan_out\[$index\]" $net
  puts $report "chain $index flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  puts $order "chain $index"
  foreach inst $chain {
    puts $order "  [$inst getName]"
  }
  incr index
}
close $report
close $order
puts "scan_stitch: [llength $chains] chains, $core_count core flops, [llength [lindex $chains end]] ring flops"
