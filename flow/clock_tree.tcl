# =============================================================================
# clock_tree.tcl    clock trees, post-tree timing repair and legalization
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(FLOW_REPORTS)
set stage $::env(FLOW_STAGE)

# =============================================================================
# Trees
# =============================================================================

# Clock nets are routed on M4 to M7, so their wires are estimated on M5
# rather than by the platform's average clock wire, which is nearly three
# times as resistive.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Both clocks get a tree in one call. The SRAM clock pins stay behind their
# own clock gates, which are sinks of the register tree like the flops'
# gates, so the SRAMs are balanced with the registers. The skew bound keeps
# the builder from spending skew on data paths.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) {*}$::env(CTS_OPTIONS)

# A clock with few registers can be left without a buffer, and the port
# would then drive its clock pins directly.
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  set buffered 0
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] in $::env(CTS_BUFFERS)} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $::env(RING_BUFFER) -net [$net getName] -buffer_name ${clock}_root \
      -net_name ${clock}_root
    puts "clock_tree: root buffer added on $clock"
  }
}

source $::env(FLOW_DIR)/scan_reorder.tcl

# =============================================================================
# Timing with the tree
# =============================================================================

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/$stage.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/$stage.skew.rpt
report_checks -path_delay max -digits 1 > $reports/$stage.before_repair.rpt

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/save.tcl
