# =============================================================================
# trigger_engine.limits.toml    specification limits of the trigger engine
# =============================================================================

kind  = "block"
kit   = "asap7"

# Twice the estimated 50,000 cells, because synthesis settings alone move the
# count by half. The estimate itself stands in the specification.
cells = 100000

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

# The catch-all holds the event inputs and the launch outputs. It carries no
# mode, so that a later revision's tighter entries for these ports bind.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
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

# The outline of the frozen RTL at a starting utilization of 52% and 1.6:1:
# 6,683 um2 of cells (scan flops counted) and 24,719 um2 of SRAMs give a core
# of 60,388 um2 and a die of 316.66 x 197.81 um (62,639 um2). The bound
# leaves about 0.6% for a fix after review, not for a larger outline.
[[goal]]
figure = "die_area_um2"
max    = 63000
