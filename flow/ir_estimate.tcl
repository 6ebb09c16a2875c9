# =============================================================================
# ir_estimate.tcl    static drop of the placed grid under the SRAM load
# =============================================================================

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# Each SRAM carries its sign-off figure on top of an active clock pin (2.3 mW
# at 850 MHz), which bounds its Liberty power from above.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { set_pdnsim_inst_power -inst [$inst getName] -power 6.3e-3 }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 4.3e-3 }
  }
}

set reports $::env(FLOW_REPORTS)
report_power > $reports/ir_power.rpt
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
}
