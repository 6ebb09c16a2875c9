# =============================================================================
# clock_slew_tight.sdc    functional constraints with a clock slew no tree meets
# =============================================================================

source constraints/func.sdc

# Fault under test: a clock-path transition limit of 5 ps.
set_max_transition 5 -clock_path [all_clocks]
