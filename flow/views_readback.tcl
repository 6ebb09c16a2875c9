# =============================================================================
# views_readback.tcl    port timing of a level, flat or from its views
# =============================================================================

set mode   $::env(VIEWS_MODE)
set output [open $::env(VIEWS_OUTPUT) w]

# Interface groups: name, direction and ports
set groups {
  command_in      from {cmd_valid cmd_data[*]}
  command_out     to   {cmd_ready}
  event_in        from {tx_event_valid tx_event_data[*] rx_event_valid rx_event_data[*]}
  event_ready_out to   {tx_event_ready rx_event_ready}
  launch_out      to   {launch_valid launch_data[*]}
  launch_ready_in from {launch_ready}
}

foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
foreach liberty $::env(VIEWS_CELL_LIBERTY) {
  read_liberty $liberty
}

# =============================================================================
# Flat block
# =============================================================================

if {$mode eq "flat"} {
  read_def $::env(VIEWS_DEF)
  # The parasitics come before the constraints, as in sign-off, because the
  # constraints choose their reference register by its arrival.
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)

  # The budgets count from the register that the constraints chose as
  # reference. Its early and late arrivals are what a top must add.
  foreach clock {clk ring_clk} {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    set pin [get_pins $reference]
    puts $output [join [list latency $clock [get_property $pin arrival_min_rise] \
                          [get_property $pin arrival_max_rise] [get_full_name $pin]] \t]
  }
}

# =============================================================================
# One-instance top
# =============================================================================

if {$mode eq "top"} {
  read_lef $::env(VIEWS_LEF)
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_VERILOG)
  link_design $::env(VIEWS_TOP)

  set instance [lindex [[ord::get_db_block] getInsts] 0]
  set master [$instance getMaster]
  if {![$master isBlock]} {
    error "views_readback.tcl: [$master getName] was not read as a block"
  }
  puts $output [join [list master [$master getName] [ord::dbu_to_microns [$master getWidth]] \
                        [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]] \t]

  # The block's derates stay. The model's setup arcs hold them, but its
  # clock-to-output arcs come out about 5% short of the flat block's.
  read_sdc $::env(VIEWS_SDC)

  # With an ideal clock the model's clock tree path is taken off its arcs,
  # so the budgets start at the block's registers on both ends. The flat
  # block starts them at its reference register, late for an input and
  # early for an output, and that spread is set as the early latency.
  set channel [open $::env(VIEWS_LATENCY)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "latency"} {
      lassign $line - clock early late
      set_clock_latency -min [expr {$early - $late}] [get_clocks $clock]
      set_clock_latency -max 0 [get_clocks $clock]
    }
  }
  close $channel
}

# =============================================================================
# Worst slack by group
# =============================================================================

# The model has no reconvergence credit, so the worst path of a group is
# the one of least slack without its credit, which need not be the path of
# least slack.
foreach {group direction ports} $groups {
  set worst {}
  foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {$worst eq "" || [$path slack] - [$path check_crpr] < [$worst slack] - [$worst check_crpr]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts $output [join [list slack $group none] \t]
    continue
  }
  puts $output [join [list slack $group [format %.2f [expr {[$worst slack] * 1e12}]] \
                        [format %.2f [expr {[$worst check_crpr] * 1e12}]] \
                        [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]] \t]
}
close $output
