# =============================================================================
# repair_design.tcl    slew, load and fanout repair after placement
# =============================================================================

source $::env(FLOW_DIR)/load.tcl

# Every port that switches gets a buffer of its own, as sign-off asks.
# scan_en is held by case analysis in this mode, which buffer_ports skips, so
# its port gets one by hand.
buffer_ports -inputs -outputs
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$scan_enable getName] -buffer_name scan_en_port \
  -net_name scan_en_port

estimate_parasitics -placement
# scan_en reaches every flop and must still get its buffer tree.
repair_design -case_ports

estimate_parasitics -placement
source $::env(FLOW_DIR)/save.tcl
