# =============================================================================
# synth.tcl    gatesyn synthesis of the trigger engine
# =============================================================================

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)

# =============================================================================
# Libraries
# =============================================================================

# The macros' views come last because the first file sets the units.
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the scan
# step swaps for SDFH. Latches, negative-edge and set/reset flops are barred
# for the same reason. SDF and ICG cells come only from the source.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# =============================================================================
# Design
# =============================================================================

# Registers keep their names and stay apart, so that the register-by-register
# checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The estimate leaves out the scan mux of SDFH, the clock tree's skew and the
# placed wires of a 300 um die, and the first layout needed repair on the
# threshold compares. Synthesis therefore times with a late derate 5% above
# the layout's.
set_timing_derate -late 1.10 -cell_delay -net_delay

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $::env(SYNTH_STAGES)
write_hints $::env(SYNTH_STAGES)

report_results                > $reports/results.rpt
report_cell_usage -flat       > $reports/cells.rpt
report_design_area            > $reports/area.rpt
report_checks -path_count 20  > $reports/paths.rpt

write_netlist $netlist
