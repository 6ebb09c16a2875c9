# =============================================================================
# load.tcl    libraries, design and constraints for a flow stage
# =============================================================================

foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
# From the clock tree on, hold is repaired at the fast corner too.
if {[info exists ::env(FLOW_LIBERTY_FAST)] && $::env(FLOW_LIBERTY_FAST) ne ""} {
  define_corners slow fast
  foreach liberty $::env(FLOW_LIBERTY) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::env(FLOW_LIBERTY_FAST) {
    read_liberty -corner fast $liberty
  }
} else {
  foreach liberty $::env(FLOW_LIBERTY) {
    read_liberty $liberty
  }
}

if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_verilog $::env(FLOW_IN)
  link_design $::env(FLOW_TOP)
}

# The constraints ask for propagated clocks once the tree is built.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
read_sdc $::env(FLOW_SDC)

source $::env(FLOW_PLATFORM)/setRC.tcl
set_extraction_rules_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
set_dont_use $::env(DONT_USE)

# Layers need tracks, which the floorplan stage makes.
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
