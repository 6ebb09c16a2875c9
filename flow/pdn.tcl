# =============================================================================
# pdn.tcl    power grid of the trigger engine
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The M7 straps are the block's supply pins. They stand in runs between the
# reserved bands, with a pair just outside each edge of a band, so the M6
# straps under a band are fed from both sides.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
foreach run $fp_m7_sets {
  lassign $run offset count
  add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
    -pitch $fp_m7_pitch -offset $offset -number_of_straps [expr {2 * $count}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, under the 45 nm that the
# deck asks, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH)

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAMs' supply pins are M4 bars across the whole macro. The core's M5
# straps cross them, and this grid adds the vias.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo [list $fp_halo $fp_halo $fp_halo $fp_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
