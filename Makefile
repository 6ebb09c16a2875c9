# =============================================================================
# Makefile    build, layout and checks of the trigger engine
# =============================================================================

include flow/config.mk
include tools/tools.mk
-include model/model.mk
include formal/formal.mk

SYNTH_DIR  = $(BUILD)/synth
FP_DIR     = $(BUILD)/floorplan
RESULTS    = $(BUILD)/results
REPORTS    = $(BUILD)/reports
LOGS       = $(BUILD)/logs
STAMPS     = $(BUILD)/stamps

SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
GEOMETRY      = $(FP_DIR)/geometry.tcl

.PHONY: all synth floorplan global repair detail placed ci early equiv check-design check-floorplan \
        test-check-floorplan test-check-floorplan-eco test-floorplan-fit signoff-source ci-source ci-layout tools-present \
        eco-margin base-margin ir-estimate picture clean FORCE
.DELETE_ON_ERROR:

all: placed

# =============================================================================
# Stage inputs
# =============================================================================

# A stage runs again only when the hash of its inputs and settings changes.
.SECONDEXPANSION:
$(STAMPS)/%.inputs: FORCE $$(INPUTS_$$*)
	@python3 scripts/stage_inputs.py $@ $(INPUTS_$*) -- $(SETTINGS_$*)

FORCE:

# =============================================================================
# Kit copies
# =============================================================================

$(KIT)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

# =============================================================================
# Synthesis
# =============================================================================

INPUTS_synth   = $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW)
SETTINGS_synth = $(TOP) $(THREADS) $(TIMING_SETTINGS)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.inputs
	@mkdir -p $(SYNTH_DIR)/reports $(LOGS)
	$(call synthesize,$@,$(SYNTH_DIR)/reports,$(SYNTH_DIR)/stages,$(LOGS)/1_synth.log)
	python3 scripts/vt_mix.py $@ --max-share $(SLVT_MAX_SHARE) > $(SYNTH_DIR)/reports/vt_mix.rpt; \
	  status=$$?; cat $(SYNTH_DIR)/reports/vt_mix.rpt; exit $$status

# =============================================================================
# Floorplan
# =============================================================================

FP_SETTINGS = {"die": "$(FP_DIE)", "core": "$(FP_CORE)", "max_utilization": $(FP_MAX_UTILIZATION), \
  "halo": $(FP_HALO), "south_strip": $(FP_SOUTH_STRIP), "sram_channel": $(FP_SRAM_CHANNEL), \
  "bank_channel": $(FP_BANK_CHANNEL), "west_intake": $(FP_WEST_INTAKE), "east_output": $(FP_EAST_OUTPUT), \
  "north_intake": $(FP_NORTH_INTAKE), "m7_width": $(PDN_M7_WIDTH), "m7_spacing": $(PDN_M7_SPACING), \
  "m7_pitch": $(PDN_M7_PITCH), "m7_gap": $(PDN_M7_GAP), "pin_edge_gap": $(PIN_EDGE_GAP), \
  "clock_gap": $(PIN_CLOCK_GAP), "event_pin_span": $(PIN_EVENT_SPAN), "event_gap": $(PIN_EVENT_GAP), \
  "pin_length": $(PIN_LENGTH), "pin_width": $(PIN_WIDTH)}

INPUTS_geometry   = $(SYNTH_NETLIST) scripts/floorplan.py scripts/lefcells.py $(LEF_FILES)
SETTINGS_geometry = '$(FP_SETTINGS)'

$(GEOMETRY): $(STAMPS)/geometry.inputs
	@mkdir -p $(FP_DIR)
	python3 scripts/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(LEF_FILES)) \
	  --settings '$(FP_SETTINGS)' --tcl $@ --json $(FP_DIR)/geometry.json

# =============================================================================
# Layout stages
# =============================================================================

export FLOW_DIR      = flow
export FLOW_PLATFORM = $(PLATFORM_DIR)
export FLOW_TOP      = $(TOP)
export FLOW_LEF      = $(LEF_FILES)
export FLOW_LIBERTY  = $(LIBERTY_SLOW)
export FLOW_SDC      = $(SDC_FLOW)
export FLOW_GEOMETRY = $(GEOMETRY)
export FLOW_RESULTS  = $(RESULTS)
export FLOW_REPORTS  = $(REPORTS)
export PLACE_SITE TAP_CELL TAP_DISTANCE SIGNAL_LAYERS CLOCK_LAYERS DONT_USE PLACE_DENSITY PLACE_SEED \
       SCAN_CHAINS SETUP_MARGIN
export PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH PDN_M6_SPACING PDN_M6_PITCH \
       PDN_M6_OFFSET PDN_M7_WIDTH PDN_M7_SPACING PDN_V6_CUT_PITCH

FLOW_COMMON     = flow/load.tcl flow/save.tcl $(SDC_FLOW) $(SDC_FUNC) $(LEF_FILES) $(LIBERTY_SLOW)
LAYOUT_SETTINGS = $(THREADS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DONT_USE) $(TIMING_SETTINGS)

# $(call stage,name,script,input)
define stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	FLOW_STAGE=$(1) FLOW_IN=$(3) $(call layout,$(2),$(LOGS)/$(1).log)
	@cat $(REPORTS)/$(1).summary
endef

INPUTS_floorplan   = $(SYNTH_NETLIST) $(GEOMETRY) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
                     flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_PIN_MOVES)
SETTINGS_floorplan = $(LAYOUT_SETTINGS) $(PLACE_SITE) $(TAP_CELL) $(TAP_DISTANCE) $(PDN_M5_WIDTH) \
                     $(PDN_M5_SPACING) $(PDN_M5_PITCH) $(PDN_M5_OFFSET) $(PDN_M6_WIDTH) $(PDN_M6_SPACING) \
                     $(PDN_M6_PITCH) $(PDN_M6_OFFSET) $(PDN_M7_WIDTH) $(PDN_M7_SPACING) $(PDN_V6_CUT_PITCH)
INPUTS_global      = $(RESULTS)/2_floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl
SETTINGS_global    = $(LAYOUT_SETTINGS) $(PLACE_DENSITY) $(PLACE_SEED) $(SCAN_CHAINS)
INPUTS_repair      = $(RESULTS)/3_global.odb $(FLOW_COMMON) flow/repair_design.tcl
SETTINGS_repair    = $(LAYOUT_SETTINGS)
INPUTS_detail      = $(RESULTS)/4_repair.odb $(FLOW_COMMON) flow/detail_place.tcl
SETTINGS_detail    = $(LAYOUT_SETTINGS)
INPUTS_placed      = $(RESULTS)/5_detail.odb $(FLOW_COMMON) flow/repair_timing.tcl
SETTINGS_placed    = $(LAYOUT_SETTINGS) $(SETUP_MARGIN)

floorplan: $(RESULTS)/2_floorplan.odb
global:    $(RESULTS)/3_global.odb
repair:    $(RESULTS)/4_repair.odb
detail:    $(RESULTS)/5_detail.odb
placed:    $(RESULTS)/6_placed.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	$(call stage,2_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST))

$(RESULTS)/3_global.odb: $(STAMPS)/global.inputs
	$(call stage,3_global,flow/global_place.tcl,$(RESULTS)/2_floorplan.odb)

$(RESULTS)/4_repair.odb: $(STAMPS)/repair.inputs
	$(call stage,4_repair,flow/repair_design.tcl,$(RESULTS)/3_global.odb)

$(RESULTS)/5_detail.odb: $(STAMPS)/detail.inputs
	$(call stage,5_detail,flow/detail_place.tcl,$(RESULTS)/4_repair.odb)

$(RESULTS)/6_placed.odb: $(STAMPS)/placed.inputs
	$(call stage,6_placed,flow/repair_timing.tcl,$(RESULTS)/5_detail.odb)

# =============================================================================
# Checks
# =============================================================================

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CHECK_STAGE   ?= 3_global
CHECK_DEF      = $(RESULTS)/$(CHECK_STAGE).def

# Constraints, supplies and macros of a stage; legal placement once detailed
check-design: $(RESULTS)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	FLOW_STAGE=check FLOW_IN=$< CHECK_LEGAL=$(if $(filter 3_global,$(CHECK_STAGE)),0,1) \
	  $(call layout,flow/check_design.tcl,$(LOGS)/check_design.log)
	$(call unmatched_constraints,$(LOGS)/check_design.log $(LOGS)/1_synth.log)

# Pin sides of the base, or of the ECO (CHECK_LEVEL=eco), which moves the
# launch port to the south edge
CHECK_LEVEL ?= base
CHECK_ARGS   = $(addprefix --lef ,$(LEF_FILES)) --config flow/config.mk --limits signoff/$(DESIGN).limits.toml

# The floorplan that a level's placed design is held to; a level built in a
# folder of its own names its own.
FLOORPLAN_DEF ?= $(RESULTS)/2_floorplan.def

check-floorplan: $(FLOORPLAN_DEF) $(CHECK_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(CHECK_DEF) \
	  $(CHECK_ARGS) --chains --level $(CHECK_LEVEL)

test-check-floorplan: $(RESULTS)/2_floorplan.def $(CHECK_DEF)
	python3 tests/check_floorplan_faults.py --floorplan $(RESULTS)/2_floorplan.def --placed $(CHECK_DEF) \
	  --work $(BUILD)/check_faults $(CHECK_ARGS) --level base

# The ECO's pin sides, on the placed layout with its launch pins moved where
# the ECO's pin script puts them
test-check-floorplan-eco: $(RESULTS)/2_floorplan.def $(CHECK_DEF) eco/launch_pins.py
	python3 tests/check_floorplan_faults.py --floorplan $(RESULTS)/2_floorplan.def --placed $(CHECK_DEF) \
	  --work $(BUILD)/check_faults_eco $(CHECK_ARGS) --level eco

# The level's netlist in a core 100 um narrower, on which the floorplan must
# stop before it writes any geometry
FIT_DIR = $(BUILD)/floorplan_fit

test-floorplan-fit: private FP_CORE = 2.160 2.160 214.928 195.840
test-floorplan-fit: $(SYNTH_NETLIST)
	@rm -rf $(FIT_DIR) && mkdir -p $(FIT_DIR)
	python3 scripts/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(LEF_FILES)) \
	  --settings '$(FP_SETTINGS)' --tcl $(FIT_DIR)/geometry.tcl --json $(FIT_DIR)/geometry.json \
	  2> $(FIT_DIR)/floorplan.log; test $$? -eq 1
	@cat $(FIT_DIR)/floorplan.log
	@grep -q "over the bound" $(FIT_DIR)/floorplan.log && test ! -e $(FIT_DIR)/geometry.tcl

export EQUIV_TOP          = $(TOP)
export EQUIV_THREADS      = $(THREADS)
export EQUIV_BUDGET_S     = 1200
export EQUIV_HINTS        = $(SYNTH_DIR)/stages
export EQUIV_RESET_CYCLES = 16
export EQUIV_RTL          = $(RTL_FILES)
export EQUIV_LIBERTY      = $(LIB_LVT) $(LIB_SLVT)
export EQUIV_MACRO_LIBERTY = $(LIB_MACROS)

equiv: $(RESULTS)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	$(call equivalence,$(RESULTS)/$(CHECK_STAGE).v,$(BUILD)/equiv,$(LOGS)/equiv.log)
	@tail -2 $(LOGS)/equiv.log

early: $(CHECK_DEF)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --early $(CHECK_DEF) --out $(BUILD)/signoff_early

# The revised top level's event and launch budgets on the placed design
ECO_STAGE ?= 6_placed
eco-margin: $(RESULTS)/$(ECO_STAGE).odb
	@mkdir -p $(LOGS)
	FLOW_STAGE=eco_margin FLOW_IN=$< EVENT_INPUT_PS=645 LAUNCH_OUTPUT_PS=590 \
	  $(call layout,flow/port_margin.tcl,$(LOGS)/eco_margin.log)
	@cat $(REPORTS)/eco_margin.summary

base-margin: $(RESULTS)/$(ECO_STAGE).odb
	@mkdir -p $(LOGS)
	FLOW_STAGE=base_margin FLOW_IN=$< $(call layout,flow/port_margin.tcl,$(LOGS)/base_margin.log)
	@cat $(REPORTS)/base_margin.summary

# =============================================================================
# Landing checks
# =============================================================================

# Sign-off's source checks need only the RTL and the testbench, so they run
# beside the flow through global placement with its own checks, equivalence
# and the early sign-off, each lane on threads of its own. Every step runs,
# so that one failure hides no other, and a lane's output is printed when
# the lane ends.
# The early runs of the 1.1 and 1.2 levels (walker-early, spare-early) left
# CI with release 1.4, whose levels take their time; make signoff still runs
# those levels whole.
CI_SOURCE_STEPS = signoff-source walker-signoff-source put-signoff-source put-early arm-signoff-source arm-early \
                  fast-early compact-early
CI_LAYOUT_STEPS = global check-design check-floorplan test-check-floorplan test-check-floorplan-eco equiv early
CI_STEPS        = $(CI_SOURCE_STEPS) $(CI_LAYOUT_STEPS)
CI_STATUS       = $(BUILD)/ci_status
SOURCE_THREADS ?= 7

# Coverage and mutants run from the RTL freeze on.
signoff-source:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SOURCE_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_ci

# $(call ci_lane,steps)
ci_lane = for step in $(1); do \
  echo "=== $$step"; start=$$(date +%s); \
  $(MAKE) --no-print-directory $$step CHECK_STAGE=3_global; echo $$? > $(CI_STATUS)/$$step; \
  verdict=FAIL; test "$$(cat $(CI_STATUS)/$$step)" = 0 && verdict=PASS; \
  echo "=== $$step $$verdict, $$(( $$(date +%s) - start )) s"; \
done

ci-source:
	@+$(call ci_lane,$(CI_SOURCE_STEPS))

ci-layout:
	@+$(call ci_lane,$(CI_LAYOUT_STEPS))

ci: tools-present
	@rm -rf $(CI_STATUS) && mkdir -p $(CI_STATUS)
	@$(MAKE) --no-print-directory -j2 --output-sync=target ci-source ci-layout
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if test "$$(cat $(CI_STATUS)/$$step 2>/dev/null)" = 0; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Commands of the machine that no package brings
MACHINE_COMMANDS = $(TOOL_COMMANDS) signoff

tools-present:
	@for command in $(MACHINE_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "$$command is not installed on this machine"; exit 1; }; \
	done

# Static drop of the placed grid, each SRAM at its sign-off figure plus an
# active clock pin; an estimate ahead of the routed sign-off check
ir-estimate: $(RESULTS)/$(ECO_STAGE).odb
	@mkdir -p $(LOGS)
	FLOW_STAGE=ir FLOW_IN=$< IR_SUPPLY=0.63 $(call layout,flow/ir_estimate.tcl,$(LOGS)/ir_estimate.log)
	@grep -E "Net|Percentage drop" $(LOGS)/ir_estimate.log

# The picture is drawn by OpenROAD itself, which reads the DEF.
PICTURE_STAGE ?= 6_placed
picture: $(RESULTS)/$(PICTURE_STAGE).def
	@mkdir -p $(BUILD)/pictures $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/pictures/$(PICTURE_STAGE).png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s $(BUILD)/pictures/$(PICTURE_STAGE).png

clean:
	rm -rf $(BUILD)

# =============================================================================
# Clock tree, routing, GDS and sign-off
# =============================================================================

include flow/layout.mk

-include eco/eco.mk
-include eco/walker.mk
-include eco/spare.mk
-include eco/put.mk
-include eco/arm.mk
-include flow/bench16.mk
-include eco/fast.mk
-include eco/compact.mk
include flow/release.mk
-include flow/handoff.mk
-include flow/views.mk
