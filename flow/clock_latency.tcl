# =============================================================================
# clock_latency.tcl    clock paths of a routed stage, expanded
# =============================================================================

source $::env(FLOW_DIR)/load.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules

set out [open $::env(LATENCY_REPORT) w]
puts $out "stage $::env(FLOW_STAGE)"
close $out

# Earliest and latest register, and the skew, at SS
report_clock_latency -clock clk -digits 1 >> $::env(LATENCY_REPORT)
report_clock_skew -clock clk -digits 1 >> $::env(LATENCY_REPORT)

# The launch and capture clock paths of the worst path, and of the worst
# paths into a trigger-word SRAM, a put-field SRAM and a counter bank
set trigger [get_pins -of_objects [get_cells *u_trigger_ram.u_macro] -filter "direction == input"]
set put     [get_pins -of_objects [get_cells *u_put_ram.u_macro] -filter "direction == input"]
set bank    [get_pins -of_objects [get_cells *u_ram.u_macro] -filter "direction == input"]
foreach {name ends} [list design {} trigger_sram $trigger put_sram $put bank $bank] {
  set out [open $::env(LATENCY_REPORT) a]
  puts $out "=== $name"
  close $out
  if {$name eq "design"} {
    report_checks -path_delay max -from [all_registers -clock clk -clock_pins] -format full_clock_expanded \
      -digits 1 >> $::env(LATENCY_REPORT)
  } else {
    report_checks -path_delay max -to $ends -format full_clock_expanded -digits 1 >> $::env(LATENCY_REPORT)
  }
}
