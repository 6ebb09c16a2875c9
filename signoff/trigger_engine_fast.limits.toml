# =============================================================================
# trigger_engine_fast.limits.toml    limits of the trigger engine's 1 GHz grade
# =============================================================================
#
# The faster speed grade of the trigger engine: the same function, bench,
# outline, pins and pin order as the revised top level's database, with the
# core clock at 1 GHz. Every limit other than the core clock's period, the
# port budgets that follow it and the macros' power is the one of
# trigger_engine.limits.toml.

kind  = "block"
kit   = "asap7"

# Twice the about 60,000 cells of the release 1.4 design with the repair
# that a faster clock adds, because synthesis settings alone move the count
# by half.
cells = 120000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# The macros' power of the base limits, scaled with the clock (1000 / 850).
[power.macro_mw]
fakeram_256x128    = 4.71
fakeregfile_128x64 = 2.36

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name      = ["clk"]
modes     = ["func"]
period_ns = 1.0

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
# The core clock's ports keep the revised top level's fractions of the
# period (command 470 ps, event data 645 ps, event ready 530 ps, launch data
# 590 ps and launch ready 470 ps of 1,176.47 ps), rounded up to 5 ps. The
# ring ports and scan shift keep their own clocks' budgets.

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["tx_event_ready", "rx_event_ready"]
modes     = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name     = ["launch_ready"]
modes    = ["func"]
input_ns = [0.0, 0.400]

# The catch-all holds the event data inputs and the launch data outputs.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.505]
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

# The same slot in the NIC top as the other levels.
[[goal]]
figure = "die_area_um2"
max    = 63000
