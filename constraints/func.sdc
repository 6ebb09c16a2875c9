# =============================================================================
# func.sdc    functional mode constraints of the trigger engine
# =============================================================================

# The revised top level tightens the event and launch budgets, and the 1 GHz
# grade shortens the core clock's period with every core port budget. A
# setting of the same name (Tcl or environment; Tcl wins) times a level
# against them without a second file; unset, each keeps the base's value.
set clock_period_ps  1176.47
set command_ps       470
set event_input_ps   530
set event_ready_ps   530
set launch_output_ps 470
set launch_ready_ps  470
set port_input_ps    530
set port_output_ps   470
foreach {setting name} {
  CLOCK_PERIOD_PS clock_period_ps COMMAND_PS command_ps EVENT_INPUT_PS event_input_ps
  EVENT_READY_PS event_ready_ps LAUNCH_OUTPUT_PS launch_output_ps LAUNCH_READY_PS launch_ready_ps
  PORT_INPUT_PS port_input_ps PORT_OUTPUT_PS port_output_ps
} {
  if {[info exists ::env($setting)] && $::env($setting) ne ""} { set $name $::env($setting) }
  if {[info exists ::$setting]} { set $name [set ::$setting] }
}

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period $clock_period_ps [get_ports clk]
create_clock -name ring_clk -period 10000   [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# =============================================================================
# Core clock: command port
# =============================================================================

set_input_delay  {*}$core_clock -max $command_ps [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_clock -max $command_ps [get_ports cmd_ready]
set_output_delay {*}$core_clock -min 0   [get_ports cmd_ready]

# =============================================================================
# Core clock: event ports
# =============================================================================

set event_inputs [get_ports {tx_event_valid tx_event_data[*] rx_event_valid rx_event_data[*]}]
set_input_delay  {*}$core_clock -max $event_input_ps $event_inputs
set_input_delay  {*}$core_clock -min 0               $event_inputs
set_output_delay {*}$core_clock -max $event_ready_ps [get_ports {tx_event_ready rx_event_ready}]
set_output_delay {*}$core_clock -min 0   [get_ports {tx_event_ready rx_event_ready}]

# =============================================================================
# Core clock: launch port
# =============================================================================

set_output_delay {*}$core_clock -max $launch_output_ps [get_ports {launch_valid launch_data[*]}]
set_output_delay {*}$core_clock -min 0                 [get_ports {launch_valid launch_data[*]}]
set_input_delay  {*}$core_clock -max $launch_ready_ps [get_ports launch_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports launch_ready]

# =============================================================================
# Core clock: scan ports
# =============================================================================

# Chains 0 to 14 are on the core clock. The ports are idle in this mode and
# take the default port budget.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_clock -max $port_input_ps [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core_clock -min 0   [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_clock -max $port_output_ps [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports $core_scan_out]

# =============================================================================
# Ring clock: register ring and chain 15
# =============================================================================

set_input_delay  {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]

# =============================================================================
# Asynchronous inputs and clock crossings
# =============================================================================

set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# Both resets are asynchronous at the pin and reach only the first stages of
# synchronizers in each domain. The bound keeps the two domains' first stages
# within a core cycle of each other, and it replaces the port budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers resolve a reset edge at any time, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The only paths from the ring clock to the core clock are the request toggle
# into its synchronizer and the held request word, which stays stable while
# the toggle passes. The bound keeps the word ahead of the toggle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise from the core clock back: the acknowledge toggle and the held
# response word.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Held words and synchronized toggles have no hold relation to the other clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
