# =============================================================================
# trigger_engine_eco_arm.toml    launch port ECO on trigger_engine_arm
# =============================================================================

include = ["signoff/trigger_engine.limits.toml", "signoff/trigger_engine_eco_arm.limits.toml"]
name    = "trigger_engine_eco_arm"
design  = "eco/arm/design.json"

# make passes its own folders with -D.
[vars]
base   = "build/trigger_engine_arm"
arm    = "build/arm"
build  = "build/trigger_engine_eco_arm"

# The resynthesized 1.4 RTL is the reference of the equivalence check.
[files]
synth = "$arm/synth/synth.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------

[frozen]
start  = "$base/final/final.def"
keep   = ["logic", "pins", "outline", "clock_tree"]
except = ["launch_valid", "launch_ready", "launch_data*"]
reason = "the revised top level moves the launch port to the east half of the south edge"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["launch_data[139]", "launch_data[140]", "launch_data[141]", "launch_data[142]", "launch_data[143]"]
reason = "the put word's bits 143:139 are zero (Trigger Engine Interface Specification, section 6)"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The revised top level's event and launch budgets, read by the constraints
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { EVENT_INPUT_PS = "645", LAUNCH_OUTPUT_PS = "590" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.stage", "u_core_reset_ring.u_sync.stage"]
modes  = ["func", "shift"]
reason = "the core reset is asynchronous at its pin and passes three stages in each clock domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.stage", "u_ring_reset_core.u_sync.stage"]
modes  = ["func", "shift"]
reason = "the ring reset is asynchronous at its pin and passes three stages in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.request_toggle"]
stages = 2
reason = "the request toggle of the register access handshake, two stages into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.acknowledge_toggle"]
stages = 4
reason = "the acknowledge toggle, four stages into the ring clock, two more than the core reset's synchronizer there"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.held_write", "u_ring_bridge.held_address", "u_ring_bridge.held_write_data"]
reason = "the held request word is stable from its toggle until the core side takes it, enabled by the request synchronizer's output"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.held_read_data", "u_ring_bridge.held_bad_address"]
reason = "the held response word is stable from its toggle until the ring side takes it, enabled by the acknowledge synchronizer's output"
