# =============================================================================
# compact.mk    the compact derivative of release 1.6 (trigger_engine_compact)
# =============================================================================

# The 1.4 RTL and bench, in the NIC's narrower slot, at the revised top's
# budgets (signoff/trigger_engine_compact.limits.toml)
COMPACT_LEVEL       = trigger_engine_compact
COMPACT_LEVEL_BUILD = build/trigger_engine_compact
COMPACT_CONFIG      = signoff/$(COMPACT_LEVEL).toml
COMPACT_BUILD      ?= build/compact
COMPACT_FLOW_BUILD ?= build/compact_flow
COMPACT_FLOW_FINAL  = $(COMPACT_FLOW_BUILD)/results/10_final.odb
COMPACT_SYNTH       = $(COMPACT_FLOW_BUILD)/synth/synth.v
COMPACT_PIN_MOVES   = $(COMPACT_BUILD)/launch_pins.tcl

# The locked budgets' catch-all holds the scan ports in functional mode at
# the event and launch budgets too.
COMPACT_TIMING = EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS) \
                 PORT_INPUT_PS=$(ECO_EVENT_INPUT_PS) PORT_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)

# Floorplan of specification section 12: the slot's outline, the west
# intake and east strip cut to the pins' needs, the pair channels from the
# rest of the width, and M6 straps at twice the pitch so that each row of
# trigger-word read data crosses over its own row. The south strip gives 4
# um to the channel between the SRAM rows, where the read data of the west
# column meet the centre (one gcell edge over with the strip at 10 um, run
# compact_trial).
COMPACT_DIE_WIDTH = 272.160
COMPACT_FLOORPLAN = FP_DIE='0 0 $(COMPACT_DIE_WIDTH) 198.000' FP_CORE='2.160 2.160 270.000 195.840' \
                    FP_MAX_UTILIZATION=0.66 FP_SRAM_CHANNEL=8 FP_WEST_INTAKE=4 FP_EAST_OUTPUT=2 FP_SOUTH_STRIP=6 \
                    PDN_M6_PITCH=10.8

# Settings of the derivative's flow that differ from the base's
# - the global router keeps 15% of each layer, as the track plan counts
# - the tree aims at 50 ps at the registers' clock pins at the slow corner,
#   with tree cells at most 40 um apart and sink clusters at most 25 um
#   across, so that gate and buffer pins, which the aim does not bind, stay
#   under the limit at TT
# - hold repair keeps 40 ps of setup slack on the paths that it delays
COMPACT_SETTINGS = GRT_ADJUSTMENT=0.15 CTS_MAX_SLEW=50 CTS_BUFFER_DISTANCE=40 \
                   CTS_OPTIONS='-sink_clustering_max_diameter 25' HOLD_REPAIR_OPTIONS='-setup_margin 40'

COMPACT_FLOW_ARGS = BUILD=$(COMPACT_FLOW_BUILD) RTL_FILES="$(ARM_RTL)" FLOW_PIN_MOVES=$(COMPACT_PIN_MOVES) \
                    $(COMPACT_TIMING) $(COMPACT_FLOORPLAN) $(COMPACT_SETTINGS) $(COMPACT_ATTEMPT_SETTINGS)

# =============================================================================
# Layout
# =============================================================================

# The revised top's launch pins on the derivative's south edge, by the port
# ECO's script on the 1.4 base's floorplan, whose M5 straps stand on the
# same core origin and pitch
ifneq ($(BUILD),$(COMPACT_FLOW_BUILD))
$(COMPACT_PIN_MOVES): $(ARM_FLOW_BUILD)/results/2_floorplan.def eco/launch_pins.py
	@mkdir -p $(@D)
	python3 eco/launch_pins.py --def $< --edge-gap $(PIN_EDGE_GAP) --centre-gap $(PIN_CLOCK_GAP) \
	  --length $(PIN_LENGTH) --width $(PIN_WIDTH) --die-width $(COMPACT_DIE_WIDTH) --tcl $@
endif

.PHONY: compact-flow compact-placed compact-groute compact
compact-flow:   $(COMPACT_FLOW_FINAL)
compact-placed: $(COMPACT_FLOW_BUILD)/results/6_placed.odb
compact-groute: $(COMPACT_FLOW_BUILD)/results/8_groute.odb

# The sub-make's own rules build the folder, so it does not take this one.
ifneq ($(BUILD),$(COMPACT_FLOW_BUILD))
$(COMPACT_FLOW_BUILD)/results/%.odb: FORCE $(ARM_SOURCE)/.patched $(COMPACT_PIN_MOVES)
	+$(MAKE) --no-print-directory $@ $(COMPACT_FLOW_ARGS)

$(COMPACT_SYNTH): FORCE $(ARM_SOURCE)/.patched
	+$(MAKE) --no-print-directory $@ $(COMPACT_FLOW_ARGS)
endif

$(COMPACT_FLOW_BUILD)/final/final.def $(COMPACT_FLOW_BUILD)/final/final.v: $(COMPACT_FLOW_FINAL)
$(COMPACT_FLOW_BUILD)/results/2_floorplan.def: $(COMPACT_FLOW_FINAL)

# Spares by the 1.2 spare stage into the routed database's fill, timed at
# the revised top's budgets
$(eval $(call spare_level,COMPACT_LEVEL,$(COMPACT_LEVEL_BUILD),$(COMPACT_FLOW_FINAL),$(COMPACT_FLOW_BUILD)/final/final.def,,))

COMPACT_SPARE_STAGES = $(addprefix $(COMPACT_LEVEL_BUILD)/results/,spare_1_place.odb spare_2_route.def spare_3_final.odb)
$(foreach setting,$(COMPACT_TIMING),$(eval $(COMPACT_SPARE_STAGES): private export $(setting)))

compact: $(addprefix $(COMPACT_LEVEL_BUILD)/,final/final.def final/final.v final/final.gds results/spare_3_final.odb \
           reports/spare.rpt)

# =============================================================================
# Landing checks
# =============================================================================

# The early sign-off on the synthesized netlist, which CI does not place
.PHONY: compact-early

compact-early: $(COMPACT_SYNTH)
	signoff run $(COMPACT_CONFIG) -D slot=$(ARM_ECO_BUILD) -D flow=$(COMPACT_FLOW_BUILD) -D build=$(COMPACT_LEVEL_BUILD) \
	  -j $(SOURCE_THREADS) --early $(COMPACT_SYNTH) --out $(BUILD)/signoff_compact_early

# =============================================================================
# Reports
# =============================================================================

# The worst setup path of each class at the slow corner, on a stage of the
# derivative's flow (or of an attempt's folder, COMPACT_PATHS_FLOW), beside
# the 1.4 revised top's routed layout
COMPACT_PATHS_BUILD ?= build/compact_paths
COMPACT_PATHS_STAGE ?= 6_placed
COMPACT_PATHS_FLOW  ?= $(COMPACT_FLOW_BUILD)

# The revised top is timed once, routed, on its extracted wires.
.PHONY: compact-paths
compact-paths: $(COMPACT_PATHS_FLOW)/results/$(COMPACT_PATHS_STAGE).odb $(COMPACT_PATHS_BUILD)/eco_arm_final.classes \
               flow/path_classes.tcl
	env $(COMPACT_TIMING) FLOW_STAGE=compact_$(COMPACT_PATHS_STAGE) \
	  FLOW_IN=$(COMPACT_PATHS_FLOW)/results/$(COMPACT_PATHS_STAGE).odb FLOW_REPORTS=$(COMPACT_PATHS_BUILD) \
	  $(if $(filter 6_placed,$(COMPACT_PATHS_STAGE)),,PATH_CLASSES_ROUTED=1 CLOCK_TREE_BUILT=1) \
	  $(call layout,flow/path_classes.tcl,$(COMPACT_PATHS_BUILD)/compact_$(COMPACT_PATHS_STAGE).log)
	@paste -d '\n' $(COMPACT_PATHS_BUILD)/compact_$(COMPACT_PATHS_STAGE).classes $(COMPACT_PATHS_BUILD)/eco_arm_final.classes

# The revised top's database is no prerequisite, whose rules would rebuild
# that level where its files are older than the scripts.
$(COMPACT_PATHS_BUILD)/eco_arm_final.classes: flow/path_classes.tcl
	@mkdir -p $(COMPACT_PATHS_BUILD)
	@test -s $(ARM_ECO_FINAL) || { echo "compact-paths: $(ARM_ECO_FINAL) is missing, make arm-eco first"; exit 1; }
	env $(COMPACT_TIMING) FLOW_STAGE=eco_arm_final FLOW_IN=$(ARM_ECO_FINAL) FLOW_REPORTS=$(COMPACT_PATHS_BUILD) \
	  PATH_CLASSES_ROUTED=1 CLOCK_TREE_BUILT=1 \
	  $(call layout,flow/path_classes.tcl,$(COMPACT_PATHS_BUILD)/eco_arm_final.log)

# The routed derivative with its spares, and its global route's congestion,
# at 0.6 um a pixel
COMPACT_PICTURE = doc/trigger_engine_compact_layout.png

.PHONY: compact-picture
compact-picture: $(COMPACT_LEVEL_BUILD)/final/final.def flow/picture.tcl
	@mkdir -p $(COMPACT_LEVEL_BUILD)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(COMPACT_PICTURE) PICTURE_RESOLUTION=0.6 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(COMPACT_LEVEL_BUILD)/logs/picture.log 2>&1
	@test -s $(COMPACT_PICTURE) && test $$(stat -c %s $(COMPACT_PICTURE)) -lt 300000

# The global route's use of the tracks, from its guides, over the placement:
# the derivative's (or an attempt's) and the 1.4 base's, whose placement the
# revised top keeps
COMPACT_CONGESTION = doc/trigger_engine_compact_congestion.png

.PHONY: compact-congestion
compact-congestion: $(COMPACT_PATHS_FLOW)/results/8_groute.odb flow/guides.tcl scripts/congestion_map.py
	@mkdir -p $(COMPACT_PATHS_BUILD)
	@test -s $(ARM_FLOW_BUILD)/results/8_groute.odb || { echo "compact-congestion: make arm-flow first"; exit 1; }
	FLOW_IN=$< GUIDES_OUT=$(COMPACT_PATHS_BUILD)/compact.guide \
	  $(call layout,flow/guides.tcl,$(COMPACT_PATHS_BUILD)/compact_guides.log)
	FLOW_IN=$(ARM_FLOW_BUILD)/results/8_groute.odb GUIDES_OUT=$(COMPACT_PATHS_BUILD)/arm.guide \
	  $(call layout,flow/guides.tcl,$(COMPACT_PATHS_BUILD)/arm_guides.log)
	$(PYTHON_EXE) scripts/congestion_map.py --def $(COMPACT_PATHS_FLOW)/results/8_groute.def \
	  --guides $(COMPACT_PATHS_BUILD)/compact.guide $(addprefix --lef ,$(LEF_FILES)) --reserve 0.15 \
	  --strap-share M5=0.06,M6=0.06,M7=0.15 --png $(COMPACT_CONGESTION) --title "compact derivative"
	$(PYTHON_EXE) scripts/congestion_map.py --def $(ARM_FLOW_BUILD)/results/8_groute.def \
	  --guides $(COMPACT_PATHS_BUILD)/arm.guide $(addprefix --lef ,$(LEF_FILES)) --reserve 0.25 \
	  --strap-share M5=0.06,M6=0.12,M7=0.15 --png $(COMPACT_PATHS_BUILD)/arm_congestion.png --title "1.4 base"

# Where the clock's insertion delay goes, at SS on extracted wires, on a
# routed database (the derivative's final one unless COMPACT_LATENCY_IN names
# another)
COMPACT_LATENCY_IN ?= $(COMPACT_LEVEL_BUILD)/results/spare_3_final.odb

.PHONY: compact-clock-latency
compact-clock-latency: flow/clock_latency.tcl scripts/clock_latency.py
	@mkdir -p $(COMPACT_PATHS_BUILD)
	@test -s $(COMPACT_LATENCY_IN) || { echo "compact-clock-latency: $(COMPACT_LATENCY_IN) is missing"; exit 1; }
	env $(COMPACT_TIMING) FLOW_STAGE=latency FLOW_IN=$(COMPACT_LATENCY_IN) CLOCK_TREE_BUILT=1 \
	  LATENCY_REPORT=$(COMPACT_PATHS_BUILD)/clock_latency.rpt \
	  $(call layout,flow/clock_latency.tcl,$(COMPACT_PATHS_BUILD)/clock_latency.log)
	python3 scripts/clock_latency.py $(COMPACT_PATHS_BUILD)/clock_latency.rpt
	@grep -A4 "^Clock clk" $(COMPACT_PATHS_BUILD)/clock_latency.rpt | head -12
