# =============================================================================
# shift.sdc    scan shift mode constraints of the trigger engine
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 10000   [get_ports clk]
create_clock -name ring_clk -period 10000   [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
# Core clock: chains 0 to 14 and the core ports
# =============================================================================

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
# scan_en is timed as an input here rather than held at 1, so that its tree
# to the SE pins of the flops and clock gates is checked. The functional mode
# holds it at 0 and cannot time it.
set core_inputs  [get_ports [concat scan_en $core_scan_in {cmd_valid cmd_data[*] tx_event_valid tx_event_data[*] rx_event_valid rx_event_data[*] launch_ready}]]
set core_outputs [get_ports [concat $core_scan_out {cmd_ready tx_event_ready rx_event_ready launch_valid launch_data[*]}]]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# =============================================================================
# Ring clock: chain 15 and the ring ports
# =============================================================================

set_input_delay  {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]

# scan_en also enables chain 15, so it is timed against this clock as well.
set_input_delay  {*}$ring_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_clock -min 0    -add_delay [get_ports scan_en]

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

# scan_en must settle at every flop and clock gate within one shift cycle,
# whichever clock launched it. The bound replaces the 1 ns crossing bounds,
# which it would otherwise miss by its port budget alone.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
