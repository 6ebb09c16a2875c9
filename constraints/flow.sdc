# =============================================================================
# flow.sdc    layout constraints with the scan enable timed
# =============================================================================

source [file join [file dirname [info script]] func.sdc]

# =============================================================================
# Scan enable
# =============================================================================

# The layout times scan_en, which the functional mode holds at 0, so that hold
# is repaired on its tree to the SE pins. Chain 15 is on the ring clock.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

# scan_en switches only in test, where its setup is judged at the shift
# period. Against the core clock its tree would be rebuilt for nothing.
set_false_path -setup -from [get_ports scan_en]
