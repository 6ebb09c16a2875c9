# =============================================================================
# trigger_engine_compact.limits.toml    limits of the trigger engine's compact derivative
# =============================================================================
#
# The compact derivative of the trigger engine: the function, bench, core
# clock, port budgets, pin edges and pin order of the revised top level's
# database, in a slot 45 um narrower at the same height. Every limit other
# than the outline, the port budgets of the revised top and the cell count
# is the one of trigger_engine.limits.toml.

kind  = "block"
kit   = "asap7"

# Twice the about 58,000 cells of the release 1.4 revised top, spare cells
# included, because synthesis settings alone move the count by half.
cells = 116000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128    = 4.0
fakeregfile_128x64 = 2.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name      = ["clk"]
modes     = ["func"]
period_ns = 1.17647

[[timing.clock]]
name      = ["ring_clk"]
modes     = ["func"]
period_ns = 10.0

[[timing.clock]]
name      = ["*"]
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.035]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
#
# The revised top level's budgets: the event data inputs at 645 ps and the
# launch outputs at 590 ps, the other core ports as in the base.

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["tx_event_ready", "rx_event_ready"]
modes     = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name     = ["launch_ready"]
modes    = ["func"]
input_ns = [0.0, 0.470]

# The catch-all holds the event data inputs and the launch data outputs. It
# carries no mode, so that its driver and load bind in scan shift too, where
# the shift entry above binds the budgets.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.645]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Throughput and latency
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_updates_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_launches_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_event_to_put_cycles"
max    = 8

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The derivative's slot in the NIC top: 272.160 x 198.000 um (53,888 um2),
# 14% less than the 62,783 um2 of the other levels, which puts the starting
# utilization near 60%.
[[goal]]
figure = "die_area_um2"
max    = 54000
