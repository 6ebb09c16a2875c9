# =============================================================================
# config.mk    flow settings of the trigger engine, by stage
# =============================================================================

# =============================================================================
# Design and kit
# =============================================================================

DESIGN       ?= trigger_engine
TOP          ?= trigger_engine
BUILD        ?= build/$(DESIGN)
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT           = build/kit

RTL_FILES    ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC      = constraints/func.sdc
SDC_SHIFT     = constraints/shift.sdc
SDC_FLOW      = constraints/flow.sdc

# The core clock's period and port budgets, which constraints/func.sdc reads
# from the environment; unset, it keeps the base's. The 1 GHz grade sets
# them on its sub-make's command line (eco/fast.mk).
TIMING_VARIABLES = CLOCK_PERIOD_PS COMMAND_PS EVENT_INPUT_PS EVENT_READY_PS LAUNCH_OUTPUT_PS LAUNCH_READY_PS \
                   PORT_INPUT_PS PORT_OUTPUT_PS
TIMING_SETTINGS  = $(foreach variable,$(TIMING_VARIABLES),$(if $($(variable)),$(variable)=$($(variable))))

# Setup corner: SS, 0.63 V, 100 C. LVT first, SLVT for the critical paths,
# and the macros last because the first file sets the units.
LIB_GROUPS    = AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120
LIB_LVT       = $(patsubst %,$(KIT)/asap7sc7p5t_%.lib,$(subst %,LVT,$(LIB_GROUPS))) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LIB_SLVT      = $(patsubst %,$(KIT)/asap7sc7p5t_%.lib,$(subst %,SLVT,$(LIB_GROUPS)))
LIB_MACROS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
LIBERTY_SLOW  = $(LIB_LVT) $(LIB_SLVT) $(LIB_MACROS)

# Hold corner: FF. The SRAMs keep their typical view in both corners.
LIB_LVT_FF    = $(patsubst %,$(KIT)/asap7sc7p5t_%.lib,$(subst SS,FF,$(subst %,LVT,$(LIB_GROUPS)))) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
LIB_SLVT_FF   = $(patsubst %,$(KIT)/asap7sc7p5t_%.lib,$(subst SS,FF,$(subst %,SLVT,$(LIB_GROUPS))))
LIBERTY_FAST  = $(LIB_LVT_FF) $(LIB_SLVT_FF) $(LIB_MACROS)

TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LEF_FILES     = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

# =============================================================================
# Synthesis
# =============================================================================

SLVT_MAX_SHARE = 0.32

# =============================================================================
# Floorplan
# =============================================================================

# The outline is fixed by the NIC top. It was drawn from the 1.0 netlist at
# the utilization and aspect below, which the floorplan check takes as its
# targets. A netlist whose cells and macros fill more of the core than
# FP_MAX_UTILIZATION, the top of that check's range, stops the floorplan.
FP_DIE             = 0 0 317.088 198.000
FP_CORE            = 2.160 2.160 314.928 195.840
FP_UTILIZATION     = 0.52
FP_ASPECT          = 1.6
FP_MAX_UTILIZATION = 0.54

FP_HALO         = 2
FP_SOUTH_STRIP  = 10
FP_SRAM_CHANNEL = 12

# A bank channel holds the pipelines of both its banks, about 120 um2 each,
# which at the placement density need 12 um of rows beside a 34 um bank. At
# 8 um the outer banks' logic stood beyond their macros, and their read and
# write data crossed them on M6.
FP_BANK_CHANNEL = 16

FP_WEST_INTAKE  = 14
FP_EAST_OUTPUT  = 18
FP_NORTH_INTAKE = 4
PLACE_SITE      = asap7sc7p5t

# Pins
PIN_EDGE_GAP    = 6
PIN_CLOCK_GAP   = 4
PIN_EVENT_SPAN  = 40
PIN_EVENT_GAP   = 8
PIN_LENGTH      = 0.192
PIN_WIDTH       = 0.024

# Taps
TAP_CELL        = TAPCELL_ASAP7_75t_L
TAP_DISTANCE    = 25

# =============================================================================
# Power grid
# =============================================================================

PDN_M5_WIDTH     = 0.12
PDN_M5_SPACING   = 0.072
PDN_M5_PITCH     = 5.4
PDN_M5_OFFSET    = 0.3
PDN_M6_WIDTH     = 0.576
PDN_M6_SPACING   = 0.096
PDN_M6_PITCH     = 5.4
PDN_M6_OFFSET    = 0.513
PDN_M7_WIDTH     = 0.544
PDN_M7_SPACING   = 0.256
PDN_M7_PITCH     = 10.8
PDN_M7_GAP       = 0.5
PDN_V6_CUT_PITCH = 0.08

# =============================================================================
# Routing layers
# =============================================================================

SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS  = M4-M7

# =============================================================================
# Placement and repair
# =============================================================================

DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICGx*DC*
PLACE_DENSITY   = 0.60
PLACE_SEED      = 1
SCAN_CHAINS     = 16
SETUP_MARGIN    = 0

# =============================================================================
# Clock tree
# =============================================================================

# Clock wires are estimated on M5, where the tree is routed. The slew aim is
# the sign-off limit at the typical corner, met here at the slow one.
CTS_WIRE_LAYER  = M5
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS     = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_MAX_SLEW    = 60
CTS_MAX_SKEW    = 40

# The slew aim binds only at register pins. Without a bound on the distance
# between tree cells, nets that feed clock gates and lower tree levels ran
# 120 um and reached 88 ps at the slow corner.
CTS_BUFFER_DISTANCE = 60

# Further options of the tree builder
CTS_OPTIONS =
RING_BUFFER     = BUFx8_ASAP7_75t_L
HOLD_MARGIN     = 10

# Options of the hold repair from the tree on
HOLD_REPAIR_OPTIONS =

# =============================================================================
# Routing
# =============================================================================

GRT_ADJUSTMENT    = 0.25
GRT_ADJUSTMENT_M6 = 0.15

# Options of the setup repair on the global route's wires
GROUTE_REPAIR_OPTIONS =

# The trigger-word read mux takes data from all eight SRAMs of the west
# column in its first level, so its wires meet where the second pair's
# channel crosses the channel between the rows. The global route leaves up to
# a few gcell edges there one track over the reserved capacity, with free
# tracks, and the detailed router closes them.
ROUTE_OVERFLOW_LIMIT = 8
DRT_END_ITER    = 64
FILL_CELLS      = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
