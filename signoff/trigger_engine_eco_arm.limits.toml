# =============================================================================
# trigger_engine_eco_arm.limits.toml    ECO limits of the revised top
# =============================================================================

kind = "block"
kit  = "asap7"

# The revised top's event and launch budgets
[[timing.port]]
name     = ["tx_event_valid", "tx_event_data*", "rx_event_valid", "rx_event_data*"]
modes    = ["func"]
input_ns = [0.0, 0.645]

[[timing.port]]
name      = ["launch_valid", "launch_data*"]
modes     = ["func"]
output_ns = [0.0, 0.590]

# At most 2,500 standard cells added or moved by the ECO against its frozen
# base database.
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 2500
