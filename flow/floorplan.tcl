# =============================================================================
# floorplan.tcl    die, macros, bands, scan flops, taps, pins and grid
# =============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_GEOMETRY)

# =============================================================================
# Outline and tracks
# =============================================================================

initialize_floorplan -die_area $fp_die -core_area $fp_core -site $::env(PLACE_SITE)
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# =============================================================================
# Macros and reserved bands
# =============================================================================

source $::env(FLOW_DIR)/macros.tcl

# A third of the M7 tracks belongs to the top level's buses, as two bands of
# routing blockage over the SRAM columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
lassign $fp_die die_left die_bottom die_right die_top
foreach band $fp_m7_bands {
  lassign $band left right
  odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] [expr {round($die_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($die_top * $dbu)}]
}

# =============================================================================
# Scan flops, taps and pins
# =============================================================================

source $::env(FLOW_DIR)/scan_swap.tcl

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $fp_halo -halo_width_y $fp_halo

source $::env(FLOW_DIR)/pins.tcl

# =============================================================================
# Power grid
# =============================================================================

source $::env(FLOW_DIR)/pdn.tcl
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source $::env(FLOW_DIR)/save.tcl
