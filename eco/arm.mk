# =============================================================================
# arm.mk    second walker read of release 1.4
# =============================================================================

# The 1.2 sources stay as they are. The 1.4 RTL and bench are a copy with the
# walker, put-field and second-read patches applied, and the repair of
# release 1.7 (DISARM at the pick edge, probes in idle bank cycles, forced
# probes oldest first) on top.
ARM_BUILD   ?= build/arm
ARM_SOURCE   = build/arm/source
ARM_PATCHES  = $(PUT_PATCHES) eco/arm/rtl.patch eco/arm/repair.patch $(wildcard eco/arm/tb.patch) \
               $(wildcard eco/arm/repair_tb.patch)
ARM_DESIGN   = eco/arm/design.json
ARM_RTL      = $(addprefix $(ARM_SOURCE)/,$(RTL_FILES))
ARM_BENCH    = $(ARM_SOURCE)/tb/trigger_engine_tb.sv
ARM_SYNTH    = $(ARM_BUILD)/synth/synth.v

.PHONY: arm-source arm-synth

arm-source: $(ARM_SOURCE)/.patched
arm-synth:  $(ARM_SYNTH)

# =============================================================================
# Patched sources
# =============================================================================

INPUTS_arm_source   = $(RTL_FILES) tb/trigger_engine_tb.sv $(ARM_PATCHES)
SETTINGS_arm_source =

$(ARM_SOURCE)/.patched: $(STAMPS)/arm_source.inputs
	rm -rf $(ARM_SOURCE) && mkdir -p $(ARM_SOURCE)/rtl $(ARM_SOURCE)/tb
	cp $(RTL_FILES) $(ARM_SOURCE)/rtl/
	cp tb/trigger_engine_tb.sv $(ARM_SOURCE)/tb/
	for patch in $(ARM_PATCHES); do patch -p1 --fuzz=0 -d $(ARM_SOURCE) < $$patch || exit 1; done
	touch $@

$(ARM_RTL) $(ARM_BENCH): $(ARM_SOURCE)/.patched

# =============================================================================
# Synthesis
# =============================================================================

# The same script and settings as the base, on the patched RTL
INPUTS_arm_synth   = $(ARM_SOURCE)/.patched $(ARM_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW)
SETTINGS_arm_synth = $(TOP) $(THREADS)

$(ARM_SYNTH): private RTL_FILES := $(ARM_RTL)
$(ARM_SYNTH): $(STAMPS)/arm_synth.inputs
	@mkdir -p $(ARM_BUILD)/synth/reports $(ARM_BUILD)/logs
	$(call synthesize,$@,$(ARM_BUILD)/synth/reports,$(ARM_BUILD)/synth/stages,$(ARM_BUILD)/logs/1_synth.log)
	python3 scripts/vt_mix.py $@ --max-share $(SLVT_MAX_SHARE) > $(ARM_BUILD)/synth/reports/vt_mix.rpt; \
	  status=$$?; cat $(ARM_BUILD)/synth/reports/vt_mix.rpt; exit $$status

# =============================================================================
# Levels
# =============================================================================

ARM_BASE_BUILD  = build/trigger_engine_arm
ARM_ECO_BUILD   = build/trigger_engine_eco_arm
ARM_BASE_DESIGN = trigger_engine_arm
ARM_ECO_DESIGN  = trigger_engine_eco_arm
ARM_BASE_CONFIG = signoff/$(ARM_BASE_DESIGN).toml
ARM_ECO_CONFIG  = signoff/$(ARM_ECO_DESIGN).toml

# The 1.4 RTL adds about 7,100 cells to the 1.2 netlist, which no ECO of the
# routed 1.3 databases can take within the ceiling of 2,500 cells
# (signoff/pending, arm_walker_eco). Both levels are therefore made by the
# route of release 1.3: the base's whole flow on the committed floorplan,
# the 1.2 spare stage, and the port ECO stage for the revised top.
ARM_FLOW_BUILD = build/arm_base
ARM_FLOW_FINAL = $(ARM_FLOW_BUILD)/results/10_final.odb

.PHONY: arm-flow
arm-flow: $(ARM_FLOW_FINAL)

# The sub-make's own rules build the folder, so it does not take this one.
# The repair of release 1.7 adds about 7,600 cells in the outline that the
# NIC top keeps, which the 1.4 RTL filled to 0.539 at the floorplan
# (specification section 13), so the floorplan of the levels with the
# 1.4 RTL stops at 0.56 rather than 0.54.
ARM_FLOORPLAN = FP_MAX_UTILIZATION=0.56

# With the repair, the router's 25% reserve left 13 gcell edges over at
# global route east of the table, and 15%, as the compact derivative takes,
# leaves none (run repair_layout).
ARM_ROUTE = GRT_ADJUSTMENT=0.15

ifneq ($(BUILD),$(ARM_FLOW_BUILD))
$(ARM_FLOW_FINAL): FORCE $(ARM_SOURCE)/.patched
	+$(MAKE) --no-print-directory final BUILD=$(ARM_FLOW_BUILD) RTL_FILES="$(ARM_RTL)" $(ARM_FLOORPLAN) $(ARM_ROUTE)
endif

$(ARM_FLOW_BUILD)/final/final.def $(ARM_FLOW_BUILD)/final/final.v: $(ARM_FLOW_FINAL)
$(ARM_FLOW_BUILD)/results/2_floorplan.def: $(ARM_FLOW_FINAL)

# Spares by the 1.2 spare stage into the routed database's fill
$(eval $(call spare_level,ARM_BASE,$(ARM_BASE_BUILD),$(ARM_FLOW_FINAL),$(ARM_FLOW_BUILD)/final/final.def,,))

# The revised top, from a copy that takes the power grid's connection rules
# back (see the same step in eco/put.mk)
ARM_ECO_FINAL = $(ARM_ECO_BUILD)/results/eco_5_final.odb
ARM_ECO_START = $(ARM_ECO_BUILD)/start/arm_base.odb

$(ARM_ECO_START): $(ARM_BASE_BUILD)/results/spare_3_final.odb eco/supply_rules.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(ARM_ECO_BUILD)/logs
	FLOW_STAGE=supply_rules FLOW_IN=$< FLOW_OUT=$@ CLOCK_TREE_BUILT=1 \
	  $(call layout,eco/supply_rules.tcl,$(ARM_ECO_BUILD)/logs/supply_rules.log)
	@grep "^supply" $(ARM_ECO_BUILD)/logs/supply_rules.log

ifneq ($(ECO_BUILD),$(ARM_ECO_BUILD))
$(ARM_ECO_FINAL): $(ARM_ECO_START) $(ARM_BASE_BUILD)/final/final.def eco/launch_pins.py \
                  eco/eco_place.tcl eco/eco_route.tcl $(ROUTE_HOOK) $(FLOW_COMMON)
	+$(MAKE) --no-print-directory eco ECO_BUILD=$(ARM_ECO_BUILD) \
	  ECO_BASE_ODB=$(ARM_ECO_START) ECO_BASE_DEF=$(ARM_BASE_BUILD)/final/final.def

$(ARM_ECO_BUILD)/final/final.def $(ARM_ECO_BUILD)/final/final.v: $(ARM_ECO_FINAL)

$(ARM_ECO_BUILD)/final/final.gds: $(ARM_ECO_FINAL) scripts/stream_gds.py
	+$(MAKE) --no-print-directory eco-gds ECO_BUILD=$(ARM_ECO_BUILD) \
	  ECO_BASE_ODB=$(ARM_ECO_START) ECO_BASE_DEF=$(ARM_BASE_BUILD)/final/final.def
endif

.PHONY: arm-base arm-eco
arm-base: $(addprefix $(ARM_BASE_BUILD)/,final/final.def final/final.v final/final.gds results/spare_3_final.odb reports/spare.rpt)
arm-eco:  $(addprefix $(ARM_ECO_BUILD)/,final/final.def final/final.v final/final.gds)

# =============================================================================
# Landing checks
# =============================================================================

# The 1.4 copy's source checks with coverage and mutants, and the early
# sign-off of both arm levels on the 1.4 RTL's netlist, which CI does not
# place
.PHONY: arm-signoff-source arm-early

arm-signoff-source: $(ARM_SOURCE)/.patched
	signoff run $(ARM_BASE_CONFIG) -D start=$(PUT_BASE_BUILD) -D arm=$(ARM_BUILD) -D build=$(ARM_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_arm_source

arm-early: $(ARM_SYNTH)
	signoff run $(ARM_BASE_CONFIG) -D start=$(PUT_BASE_BUILD) -D arm=$(ARM_BUILD) -D build=$(ARM_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --early $(ARM_SYNTH) --out $(BUILD)/signoff_arm_early
	signoff run $(ARM_ECO_CONFIG) -D base=$(ARM_BASE_BUILD) -D arm=$(ARM_BUILD) -D build=$(ARM_ECO_BUILD) \
	  -j $(SOURCE_THREADS) --early $(ARM_SYNTH) --out $(BUILD)/signoff_eco_arm_early

# =============================================================================
# Fire pick to trigger-word read path
# =============================================================================

# The pick's slack to the trigger-word SRAM pins on the routed 1.3 and 1.4
# bases, before their spares, timed at the slow corner on the flow's own
# extraction
ARM_PATH_BUILD = build/arm_path

.PHONY: arm-read-path-routed
arm-read-path-routed: $(PUT_FLOW_FINAL) $(ARM_FLOW_FINAL)
	@mkdir -p $(ARM_PATH_BUILD)
	@for database in $^; do \
	  level=$$(basename $$(dirname $$(dirname $$database))); \
	  FLOW_STAGE=$$level FLOW_IN=$$database FLOW_REPORTS=$(ARM_PATH_BUILD) READ_PATH_SRAM=trigger \
	    READ_PATH_ROUTED=1 CLOCK_TREE_BUILT=1 $(call layout,flow/read_path.tcl,$(ARM_PATH_BUILD)/$$level.log) || exit 1; \
	  echo "$$level: $$(grep 'fire pick' $(ARM_PATH_BUILD)/$$level.log)"; \
	done

# =============================================================================
# Cone patch on the routed 1.3 levels
# =============================================================================

# The 1.1 method, copies of the changed cones into each routed 1.3 database,
# as the measure of an ECO of the 1.4 RTL. It stops where run arm_layout
# records (signoff/pending, arm_walker_eco).
ARM_PATCH_BUILD = build/arm_patch

.PHONY: arm-patch
arm-patch: $(ARM_SYNTH) $(PUT_BASE_BUILD)/final/final.v $(PUT_ECO_BUILD)/final/final.v $(WALKER_PYTHON)
	@status=0; for level in $(PUT_BASE_BUILD) $(PUT_ECO_BUILD); do \
	  out=$(ARM_PATCH_BUILD)/$$(basename $$level); mkdir -p $$out; \
	  PYTHONPATH=$(WALKER_BUILD)/python python3 scripts/functional_patch.py --new $(ARM_SYNTH) \
	    --database $$level/final/final.v --prefix eco_arm \
	    $(addprefix --lef ,$(WALKER_LEF)) $(addprefix --liberty ,$(WALKER_LIBERTY)) \
	    --tcl $$out/patch.tcl --json $$out/patch.json > $$out/patch.log 2>&1 || status=1; \
	  echo "== $$level"; cut -c1-240 $$out/patch.log | tail -2; \
	done; exit $$status

# The worst paths into and out of the queue read's stage on both final
# databases, timed at the slow corner on the flow's own extraction
.PHONY: arm-queue-path
arm-queue-path: $(ARM_BASE_BUILD)/results/spare_3_final.odb $(ARM_ECO_FINAL)
	@mkdir -p $(ARM_PATH_BUILD)
	@for database in $^; do \
	  level=$$(basename $$(dirname $$(dirname $$database))); budgets=; \
	  case $$level in *eco*) budgets="EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)";; esac; \
	  env $$budgets FLOW_STAGE=$$level FLOW_IN=$$database FLOW_REPORTS=$(ARM_PATH_BUILD) CLOCK_TREE_BUILT=1 \
	    $(call layout,flow/queue_path.tcl,$(ARM_PATH_BUILD)/$$level.queue.log) || exit 1; \
	  grep 'queue read' $(ARM_PATH_BUILD)/$$level.queue.log; \
	done

# =============================================================================
# Picture
# =============================================================================

# The routed 1.4 base with the queue read's logic and the spare clusters
# marked
ARM_PICTURE = doc/trigger_engine_arm_layout.png

.PHONY: arm-picture
arm-picture: $(ARM_BASE_BUILD)/final/final.def $(ARM_BASE_BUILD)/final/final.v $(ARM_BASE_BUILD)/spare/spare.json \
             scripts/arm_picture.py
	$(PYTHON_EXE) scripts/arm_picture.py --def $(ARM_BASE_BUILD)/final/final.def --netlist $(ARM_BASE_BUILD)/final/final.v \
	  --spares $(ARM_BASE_BUILD)/spare/spare.json $(addprefix --lef ,$(LEF_FILES)) --png $(ARM_PICTURE)
	@test -s $(ARM_PICTURE) && test $$(stat -c %s $(ARM_PICTURE)) -lt 300000
