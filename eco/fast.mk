# =============================================================================
# fast.mk    the 1 GHz speed grade of release 1.5 (trigger_engine_fast)
# =============================================================================

# The 1.4 sources stay as they are. The grade's RTL and bench are those of
# 1.4. FAST_READ_TREE=1 adds the trigger-word read tree, which was measured
# and not taken (run fast_layout).
FAST_READ_TREE ?= 0
FAST_BUILD   ?= build/fast
FAST_SOURCE   = build/fast/source
FAST_PATCHES  = $(ARM_PATCHES) $(if $(filter 1,$(FAST_READ_TREE)),eco/fast/read_tree.patch)
FAST_DESIGN_JSON = eco/fast/design.json
FAST_RTL      = $(addprefix $(FAST_SOURCE)/,$(RTL_FILES))
FAST_SYNTH    = $(FAST_BUILD)/synth/synth.v

# The core clock at 1.000 ns, and the core ports at the revised top's
# fractions of the period, rounded up to 5 ps (signoff/trigger_engine_fast.limits.toml)
FAST_TIMING = CLOCK_PERIOD_PS=1000 COMMAND_PS=400 EVENT_INPUT_PS=550 EVENT_READY_PS=455 \
              LAUNCH_OUTPUT_PS=505 LAUNCH_READY_PS=400 PORT_INPUT_PS=550 PORT_OUTPUT_PS=505

.PHONY: fast-source fast-synth

fast-source: $(FAST_SOURCE)/.patched
fast-synth:  $(FAST_SYNTH)

# =============================================================================
# Patched sources
# =============================================================================

INPUTS_fast_source   = $(RTL_FILES) tb/trigger_engine_tb.sv $(FAST_PATCHES)
SETTINGS_fast_source =

$(FAST_SOURCE)/.patched: $(STAMPS)/fast_source.inputs
	rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE)/rtl $(FAST_SOURCE)/tb
	cp $(RTL_FILES) $(FAST_SOURCE)/rtl/
	cp tb/trigger_engine_tb.sv $(FAST_SOURCE)/tb/
	for patch in $(FAST_PATCHES); do patch -p1 --fuzz=0 -d $(FAST_SOURCE) < $$patch || exit 1; done
	touch $@

$(FAST_RTL) $(FAST_SOURCE)/tb/trigger_engine_tb.sv: $(FAST_SOURCE)/.patched

# =============================================================================
# Synthesis
# =============================================================================

# The same script as every level, at the grade's period and budgets
INPUTS_fast_synth   = $(FAST_SOURCE)/.patched $(FAST_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW)
SETTINGS_fast_synth = $(TOP) $(THREADS) $(FAST_TIMING)

$(FAST_SYNTH): private RTL_FILES := $(FAST_RTL)
$(FAST_SYNTH): private export CLOCK_PERIOD_PS  = 1000
$(FAST_SYNTH): private export COMMAND_PS       = 400
$(FAST_SYNTH): private export EVENT_INPUT_PS   = 550
$(FAST_SYNTH): private export EVENT_READY_PS   = 455
$(FAST_SYNTH): private export LAUNCH_OUTPUT_PS = 505
$(FAST_SYNTH): private export LAUNCH_READY_PS  = 400
$(FAST_SYNTH): private export PORT_INPUT_PS    = 550
$(FAST_SYNTH): private export PORT_OUTPUT_PS   = 505
$(FAST_SYNTH): $(STAMPS)/fast_synth.inputs
	@mkdir -p $(FAST_BUILD)/synth/reports $(FAST_BUILD)/logs
	$(call synthesize,$@,$(FAST_BUILD)/synth/reports,$(FAST_BUILD)/synth/stages,$(FAST_BUILD)/logs/1_synth.log)
	python3 scripts/vt_mix.py $@ --max-share $(SLVT_MAX_SHARE) > $(FAST_BUILD)/synth/reports/vt_mix.rpt; \
	  status=$$?; cat $(FAST_BUILD)/synth/reports/vt_mix.rpt; exit $$status

# =============================================================================
# Layout
# =============================================================================

FAST_LEVEL_BUILD = build/trigger_engine_fast
FAST_LEVEL       = trigger_engine_fast
FAST_CONFIG      = signoff/$(FAST_LEVEL).toml

# The grade's whole flow in a folder of its own, on the committed outline,
# with the revised top's launch pins placed in the floorplan. Their places
# come from the 1.4 base's floorplan, by the port ECO's own script.
FAST_FLOW_BUILD ?= build/fast_flow
FAST_FLOW_FINAL = $(FAST_FLOW_BUILD)/results/10_final.odb
FAST_PIN_MOVES  = $(FAST_BUILD)/launch_pins.tcl

# Settings of the grade's flow that differ from the base's
# - setup is repaired with a margin from the placement on, so that the
#   repair on the global route's wires has little left to do, and there it
#   only sizes and buffers: rebuilt logic cones moved into the same channels
# - the global router keeps 10% of each signal layer for the detailed
#   router, not 25%: the detailed router closed every edge that the base's
#   reserve left over, and with the repaired RTL 15% left 18 edges over
#   and 10% left 3
# - the tree aims at 50 ps at the registers' clock pins at the slow corner,
#   which is all that the aim binds, with buffers at most 60 um apart and
#   sink clusters at most 25 um across to hold the gates' and buffers' pins
#   (the 1.4 tree, aimed at 60, reached 78.5 ps on a clock gate's pin,
#   behind a leaf net 54 um across),
#   and within 20 ps of skew: at 40 ps the trigger-word SRAMs' clock came
#   64 ps after the table's, on the grade's worst path; with the repaired
#   RTL, buffers 40 um apart gave a tree 21 to 24 levels deep (632 to
#   664 ps) and -12.8 ps, and 60 um gave 11 to 14 levels and +15.0 ps
# - hold repair keeps 40 ps of setup slack on the paths that it delays, so
#   that its cells go on short branches near their endpoints (in 1.4 three
#   hold buffers, 92 ps, stood on the worst setup path's startpoint)
FAST_SETTINGS = SETUP_MARGIN=15 GROUTE_REPAIR_OPTIONS=-skip_pin_swap \
                GRT_ADJUSTMENT=0.10 CTS_MAX_SLEW=50 CTS_MAX_SKEW=20 CTS_BUFFER_DISTANCE=60 \
                CTS_OPTIONS='-sink_clustering_max_diameter 25' HOLD_REPAIR_OPTIONS='-setup_margin 40'

FAST_FLOW_SOURCE ?= $(FAST_SOURCE)
FAST_FLOW_RTL     = $(addprefix $(FAST_FLOW_SOURCE)/,$(RTL_FILES))
FAST_FLOW_ARGS    = BUILD=$(FAST_FLOW_BUILD) RTL_FILES="$(FAST_FLOW_RTL)" FLOW_PIN_MOVES=$(FAST_PIN_MOVES) \
                    $(FAST_TIMING) $(FAST_SETTINGS) $(ARM_FLOORPLAN) $(FAST_ATTEMPT_SETTINGS)

# The sub-make takes the places as a plain input.
ifneq ($(BUILD),$(FAST_FLOW_BUILD))
$(FAST_PIN_MOVES): $(ARM_FLOW_BUILD)/results/2_floorplan.def eco/launch_pins.py
	@mkdir -p $(@D)
	python3 eco/launch_pins.py --def $< --edge-gap $(PIN_EDGE_GAP) --centre-gap $(PIN_CLOCK_GAP) \
	  --length $(PIN_LENGTH) --width $(PIN_WIDTH) --tcl $@
endif

.PHONY: fast-flow fast-placed fast-groute
fast-flow:   $(FAST_FLOW_FINAL)
fast-placed: $(FAST_FLOW_BUILD)/results/6_placed.odb
fast-groute: $(FAST_FLOW_BUILD)/results/8_groute.odb

# The sub-make's own rules build the folder, so it does not take this one.
ifneq ($(BUILD),$(FAST_FLOW_BUILD))
$(FAST_FLOW_BUILD)/results/%.odb: FORCE $(FAST_FLOW_SOURCE)/.patched $(FAST_PIN_MOVES)
	+$(MAKE) --no-print-directory $@ $(FAST_FLOW_ARGS)
endif

$(FAST_FLOW_BUILD)/final/final.def $(FAST_FLOW_BUILD)/final/final.v: $(FAST_FLOW_FINAL)
$(FAST_FLOW_BUILD)/results/2_floorplan.def: $(FAST_FLOW_FINAL)

# Spares by the 1.2 spare stage into the routed database's fill, timed at
# the grade's period
$(eval $(call spare_level,FAST_LEVEL,$(FAST_LEVEL_BUILD),$(FAST_FLOW_FINAL),$(FAST_FLOW_BUILD)/final/final.def,,))

FAST_SPARE_STAGES = $(addprefix $(FAST_LEVEL_BUILD)/results/,spare_1_place.odb spare_2_route.def spare_3_final.odb)
$(foreach setting,$(FAST_TIMING),$(eval $(FAST_SPARE_STAGES): private export $(setting)))

.PHONY: fast
fast: $(addprefix $(FAST_LEVEL_BUILD)/,final/final.def final/final.v final/final.gds results/spare_3_final.odb \
        reports/spare.rpt)

# =============================================================================
# Landing checks
# =============================================================================

# The grade's source checks with coverage and mutants, and its early
# sign-off on the synthesized netlist, which CI does not place
.PHONY: fast-signoff-source fast-early

fast-signoff-source: $(FAST_SOURCE)/.patched
	signoff run $(FAST_CONFIG) -D slot=$(ARM_ECO_BUILD) -D fast=$(FAST_BUILD) -D build=$(FAST_LEVEL_BUILD) \
	  -j $(SOURCE_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_fast_source

fast-early: $(FAST_SYNTH)
	signoff run $(FAST_CONFIG) -D slot=$(ARM_ECO_BUILD) -D fast=$(FAST_BUILD) -D build=$(FAST_LEVEL_BUILD) \
	  -j $(SOURCE_THREADS) --early $(FAST_SYNTH) --out $(BUILD)/signoff_fast_early

# =============================================================================
# Path classes
# =============================================================================

# The worst setup path of each class, with its logic depth, at the slow
# corner: the grade's trial placement at 1.000 ns beside the 1.4 base's at
# 1.176 ns (FAST_PATHS_STAGE=10_final times both routed flows on extracted
# wires)
FAST_PATHS_BUILD ?= build/fast_paths
FAST_PATHS_STAGE ?= 6_placed

.PHONY: fast-paths
fast-paths: $(FAST_FLOW_BUILD)/results/$(FAST_PATHS_STAGE).odb $(ARM_FLOW_BUILD)/results/$(FAST_PATHS_STAGE).odb \
            flow/path_classes.tcl
	@mkdir -p $(FAST_PATHS_BUILD)
	env $(FAST_TIMING) FLOW_STAGE=fast_$(FAST_PATHS_STAGE) FLOW_IN=$(FAST_FLOW_BUILD)/results/$(FAST_PATHS_STAGE).odb \
	  FLOW_REPORTS=$(FAST_PATHS_BUILD) $(if $(filter 6_placed,$(FAST_PATHS_STAGE)),,PATH_CLASSES_ROUTED=1 CLOCK_TREE_BUILT=1) \
	  $(call layout,flow/path_classes.tcl,$(FAST_PATHS_BUILD)/fast_$(FAST_PATHS_STAGE).log)
	FLOW_STAGE=arm_$(FAST_PATHS_STAGE) FLOW_IN=$(ARM_FLOW_BUILD)/results/$(FAST_PATHS_STAGE).odb \
	  FLOW_REPORTS=$(FAST_PATHS_BUILD) $(if $(filter 6_placed,$(FAST_PATHS_STAGE)),,PATH_CLASSES_ROUTED=1 CLOCK_TREE_BUILT=1) \
	  $(call layout,flow/path_classes.tcl,$(FAST_PATHS_BUILD)/arm_$(FAST_PATHS_STAGE).log)
	@paste -d '\n' $(FAST_PATHS_BUILD)/fast_$(FAST_PATHS_STAGE).classes $(FAST_PATHS_BUILD)/arm_$(FAST_PATHS_STAGE).classes

# =============================================================================
# Equivalence with the 1.4 RTL
# =============================================================================

# The grade's RTL changes no register, so its netlist is proved equal to the
# 1.4 RTL itself.
.PHONY: fast-rtl-equiv
fast-rtl-equiv: private export EQUIV_RTL   = $(ARM_RTL)
fast-rtl-equiv: private export EQUIV_HINTS = $(FAST_BUILD)/synth/stages
fast-rtl-equiv: $(FAST_SYNTH) $(ARM_SOURCE)/.patched
	@mkdir -p $(FAST_BUILD)/logs
	$(call equivalence,$(FAST_SYNTH),$(FAST_BUILD)/equiv_rtl,$(FAST_BUILD)/logs/equiv_rtl.log)
	@tail -2 $(FAST_BUILD)/logs/equiv_rtl.log

# Hold cells on the 20 worst setup paths at the slow corner, on a stage of
# the grade's flow and of the 1.4 base's (extracted wires from the routed
# stages on)
FAST_HOLD_STAGE ?= 10_final

.PHONY: fast-hold-report
fast-hold-report: $(FAST_FLOW_BUILD)/results/$(FAST_HOLD_STAGE).odb $(ARM_FLOW_BUILD)/results/$(FAST_HOLD_STAGE).odb \
                  flow/hold_on_setup.tcl
	@mkdir -p $(FAST_PATHS_BUILD)
	env $(FAST_TIMING) FLOW_STAGE=fast_$(FAST_HOLD_STAGE) FLOW_IN=$< FLOW_REPORTS=$(FAST_PATHS_BUILD) CLOCK_TREE_BUILT=1 \
	  $(if $(filter 9_route 10_final,$(FAST_HOLD_STAGE)),PATH_CLASSES_ROUTED=1) \
	  $(call layout,flow/hold_on_setup.tcl,$(FAST_PATHS_BUILD)/fast_$(FAST_HOLD_STAGE).hold.log)
	FLOW_STAGE=arm_$(FAST_HOLD_STAGE) FLOW_IN=$(ARM_FLOW_BUILD)/results/$(FAST_HOLD_STAGE).odb \
	  FLOW_REPORTS=$(FAST_PATHS_BUILD) CLOCK_TREE_BUILT=1 \
	  $(if $(filter 9_route 10_final,$(FAST_HOLD_STAGE)),PATH_CLASSES_ROUTED=1) \
	  $(call layout,flow/hold_on_setup.tcl,$(FAST_PATHS_BUILD)/arm_$(FAST_HOLD_STAGE).hold.log)
	@tail -n 1 $(FAST_PATHS_BUILD)/fast_$(FAST_HOLD_STAGE).hold_on_setup $(FAST_PATHS_BUILD)/arm_$(FAST_HOLD_STAGE).hold_on_setup

# =============================================================================
# Picture
# =============================================================================

# The routed grade with its spares, at 0.6 um a pixel to stay near 200 KB
FAST_PICTURE = doc/trigger_engine_fast_layout.png

.PHONY: fast-picture
fast-picture: $(FAST_LEVEL_BUILD)/final/final.def flow/picture.tcl
	@mkdir -p $(FAST_LEVEL_BUILD)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(FAST_PICTURE) PICTURE_RESOLUTION=0.6 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FAST_LEVEL_BUILD)/logs/picture.log 2>&1
	@test -s $(FAST_PICTURE) && test $$(stat -c %s $(FAST_PICTURE)) -lt 300000
