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

# =============================================================================
# Route
# =============================================================================

set_routing_layers -signal $::env(HELD_ROUTE_LAYERS)
global_route -verbose
detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter $::env(DRT_END_ITER) \
  -bottom_routing_layer [lindex [split $::env(HELD_ROUTE_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(HELD_ROUTE_LAYERS) -] 1] -verbose 1

write_def $::env(FLOW_OUT)
