# =============================================================================
# held_route.tcl    route only the listed nets, all other wires held
# =============================================================================

# The router moves the wires of nets next to an ECO, so every net that is
# not listed is made special here, with its wires as special wires that the
# router must keep clear of. Only the listed nets' wiring is kept from this
# session, and splice_nets.py puts it into the ECO's own DEF.
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_IN)

set block   [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set stage   $::env(FLOW_STAGE)

set listed [open $::env(ROUTE_NETS)]
array set routed {}
foreach name [split [string trim [read $listed]] "\n"] {
  set routed($name) 1
}
close $listed
puts "held: [array size routed] nets to route"

# =============================================================================
# Held wires
# =============================================================================

# With HELD_CLEAR_INSTS naming a file of new cells, a net whose wire on
# M1 or M2 crosses one of them is routed again too, so that the new cell's
# pins can be reached.
set blocked {}
if {[info exists ::env(HELD_CLEAR_INSTS)] && $::env(HELD_CLEAR_INSTS) ne ""} {
  set grid 1000
  set names [open $::env(HELD_CLEAR_INSTS)]
  foreach name [split [string trim [read $names]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "held_route.tcl: no instance $name"
    }
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $grid}]} {$gx <= [$box xMax] / $grid} {incr gx} {
      for {set gy [expr {[$box yMin] / $grid}]} {$gy <= [$box yMax] / $grid} {incr gy} {
        lappend cells($gx,$gy) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  close $names
  set cleared 0
  set probe [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[info exists routed([$net getName])] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    set hit 0
    $walk begin $wire
    while {!$hit && [$walk next $probe]} {
      if {[$probe isVia]} {
        continue
      }
      if {[[$probe getTechLayer] getRoutingLevel] > 2} {
        continue
      }
      set x0 [$probe xMin]; set y0 [$probe yMin]; set x1 [$probe xMax]; set y1 [$probe yMax]
      for {set gx [expr {$x0 / $grid}]} {!$hit && $gx <= $x1 / $grid} {incr gx} {
        for {set gy [expr {$y0 / $grid}]} {!$hit && $gy <= $y1 / $grid} {incr gy} {
          if {![info exists cells($gx,$gy)]} {
            continue
          }
          foreach box $cells($gx,$gy) {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      set routed([$net getName]) 1
      incr cleared
    }
  }
  puts "held: $cleared nets crossing new cells on M1 or M2 routed again"
}

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[info exists routed([$net getName])] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held: $held nets, $shapes shapes"
set written [open $::env(FLOW_OUT).nets w]
foreach name [lsort [array names routed]] {
  puts $written $name
}
close $written

# =============================================================================
# Route
# =============================================================================

set_routing_layers -signal $::env(HELD_ROUTE_LAYERS)
global_route -verbose
detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter $::env(DRT_END_ITER) \
  -bottom_routing_layer [lindex [split $::env(HELD_ROUTE_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(HELD_ROUTE_LAYERS) -] 1] -verbose 1

write_def $::env(FLOW_OUT)
