# =============================================================================
# put.mk    put-field hold of releases 1.2 and 1.3
# =============================================================================

# The 1.0 and 1.1 sources stay as they are. The 1.2 RTL and bench are a copy
# with the walker patches and then the put-field hold patches applied.
PUT_BUILD   ?= build/put
PUT_SOURCE   = build/put/source
PUT_PATCHES  = $(WALKER_PATCHES) eco/put/rtl.patch eco/put/tb.patch eco/put/tb_bounds.patch
PUT_DESIGN   = eco/put/design.json
PUT_RTL      = $(addprefix $(PUT_SOURCE)/,$(RTL_FILES))
PUT_BENCH    = $(PUT_SOURCE)/tb/trigger_engine_tb.sv
PUT_SYNTH    = $(PUT_BUILD)/synth/synth.v

.PHONY: put-source put-synth

put-source: $(PUT_SOURCE)/.patched
put-synth:  $(PUT_SYNTH)

# =============================================================================
# Patched sources
# =============================================================================

INPUTS_put_source   = $(RTL_FILES) tb/trigger_engine_tb.sv $(PUT_PATCHES)
SETTINGS_put_source =

$(PUT_SOURCE)/.patched: $(STAMPS)/put_source.inputs
	rm -rf $(PUT_SOURCE) && mkdir -p $(PUT_SOURCE)/rtl $(PUT_SOURCE)/tb
	cp $(RTL_FILES) $(PUT_SOURCE)/rtl/
	cp tb/trigger_engine_tb.sv $(PUT_SOURCE)/tb/
	for patch in $(PUT_PATCHES); do patch -p1 --fuzz=0 -d $(PUT_SOURCE) < $$patch || exit 1; done
	touch $@

$(PUT_RTL) $(PUT_BENCH): $(PUT_SOURCE)/.patched

# =============================================================================
# Synthesis
# =============================================================================

# The same script and settings as the base, on the patched RTL. The netlist
# is the reference of the equivalence checks; the layout is not rebuilt from
# it.
INPUTS_put_synth   = $(PUT_SOURCE)/.patched $(PUT_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW)
SETTINGS_put_synth = $(TOP) $(THREADS)

$(PUT_SYNTH): private RTL_FILES := $(PUT_RTL)
$(PUT_SYNTH): $(STAMPS)/put_synth.inputs
	@mkdir -p $(PUT_BUILD)/synth/reports $(PUT_BUILD)/logs
	$(call synthesize,$@,$(PUT_BUILD)/synth/reports,$(PUT_BUILD)/synth/stages,$(PUT_BUILD)/logs/1_synth.log)

# =============================================================================
# Metal-only patch against the spares in reach
# =============================================================================

# The patch of each spare level, derived on its own netlist, and the spares
# within 25 um of the logic that it joins. The step fails when they are too
# few, which is where release 1.2 stood (run metal_reach).
METAL_BASE_BUILD  = build/metal_reach/base
METAL_ECO_BUILD   = build/metal_reach/eco
METAL_REACH_UM    = 25

PUT_BASE_BUILD  = build/trigger_engine_put
PUT_ECO_BUILD   = build/trigger_engine_eco_put
PUT_BASE_DESIGN = trigger_engine_put
PUT_ECO_DESIGN  = trigger_engine_eco_put
PUT_BASE_CONFIG = signoff/$(PUT_BASE_DESIGN).toml
PUT_ECO_CONFIG  = signoff/$(PUT_ECO_DESIGN).toml

# The mask form of the placement-frozen patch (run put_patch) writes here,
# beside the levels, not into them.
PUT_PATCH_BASE_BUILD = build/put_patch/base
PUT_PATCH_ECO_BUILD  = build/put_patch/eco

.PHONY: metal-reach put-patch put-signoff-source put-early

metal-reach: $(SPARE_BASE_BUILD)/final/final.def $(SPARE_ECO_BUILD)/final/final.def
	@mkdir -p $(METAL_BASE_BUILD)/reports $(METAL_ECO_BUILD)/reports
	@status=0; for level in BASE ECO; do \
	  case $$level in BASE) spare=$(SPARE_BASE_BUILD); out=$(METAL_BASE_BUILD);; \
	                  ECO)  spare=$(SPARE_ECO_BUILD);  out=$(METAL_ECO_BUILD);; esac; \
	  python3 scripts/metal_reach.py --netlist $$spare/final/final.v --def $$spare/final/final.def \
	    --spares $$spare/spare/spare.json --hold eco/put/hold.py --reach $(METAL_REACH_UM) \
	    $(addprefix --lef ,$(WALKER_LEF)) $(addprefix --liberty ,$(WALKER_LIBERTY)) \
	    > $$out/reports/metal_reach.rpt 2>&1 || status=1; \
	  echo "== $$spare"; grep -E "^(hold|patch|reach|metal)" $$out/reports/metal_reach.rpt; \
	done; exit $$status

# =============================================================================
# Landing checks
# =============================================================================

# The 1.2 copy's source checks, and the early sign-off of both put levels on
# the 1.2 RTL's netlist, which CI does not place
put-signoff-source: $(PUT_SOURCE)/.patched
	signoff run $(PUT_BASE_CONFIG) -D start=$(SPARE_BASE_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --only lock,design,bench --out $(BUILD)/signoff_put_source

put-early: $(PUT_SYNTH)
	signoff run $(PUT_BASE_CONFIG) -D start=$(SPARE_BASE_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --early $(PUT_SYNTH) --out $(BUILD)/signoff_put_early
	signoff run $(PUT_ECO_CONFIG) -D base=$(PUT_BASE_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_ECO_BUILD) \
	  -j $(SOURCE_THREADS) --early $(PUT_SYNTH) --out $(BUILD)/signoff_eco_put_early

# =============================================================================
# Fire pick to put-field read path
# =============================================================================

# The 1.1 and the 1.2 RTL, each placed from its netlist by the base's flow
# in a folder of its own, and the pick's placed slack to the put-field SRAM
# pins of each, as a placement estimate. The 1.2 RTL has no routed layout.
PUT_PATH_BUILD = build/put_path

.PHONY: put-read-path
put-read-path: $(WALKER_SOURCE)/.patched $(PUT_SOURCE)/.patched
	@mkdir -p $(PUT_PATH_BUILD)
	@for rtl in walker put; do \
	  build=$(PUT_PATH_BUILD)/$$rtl; \
	  $(MAKE) --no-print-directory placed BUILD=$$build RTL_FILES="$(addprefix build/$$rtl/source/,$(RTL_FILES))" \
	    > $(PUT_PATH_BUILD)/$$rtl.log 2>&1 || { tail -20 $(PUT_PATH_BUILD)/$$rtl.log; exit 1; }; \
	  FLOW_STAGE=put_path FLOW_IN=$$build/results/6_placed.odb FLOW_REPORTS=$$build \
	    READ_PATH_SRAM=put CLOCK_TREE_BUILT=0 \
	    $(call layout,flow/read_path.tcl,$$build/put_path.log); \
	  echo "$$rtl RTL: $$(grep 'fire pick' $$build/put_path.log)"; \
	done

# The same path on the routed 1.2 and 1.3 levels, timed at the slow corner on
# the flow's own extraction, for a like-for-like figure beside sign-off's.
.PHONY: put-read-path-routed
put-read-path-routed: $(SPARE_BASE_BUILD)/results/spare_3_final.odb $(SPARE_ECO_BUILD)/results/spare_3_final.odb \
                      $(PUT_BASE_BUILD)/results/spare_3_final.odb $(PUT_ECO_BUILD)/results/eco_5_final.odb
	@mkdir -p $(PUT_PATH_BUILD)/routed
	@for database in $^; do \
	  level=$$(basename $$(dirname $$(dirname $$database))); budgets=; \
	  case $$level in *eco*) budgets="EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)";; esac; \
	  env $$budgets FLOW_STAGE=$$level FLOW_IN=$$database FLOW_REPORTS=$(PUT_PATH_BUILD)/routed READ_PATH_SRAM=put \
	    READ_PATH_ROUTED=1 CLOCK_TREE_BUILT=1 $(call layout,flow/read_path.tcl,$(PUT_PATH_BUILD)/routed/$$level.log) || exit 1; \
	  grep 'fire pick' $(PUT_PATH_BUILD)/routed/$$level.log; \
	done

# =============================================================================
# Base-layer patch of release 1.3
# =============================================================================

# The gate-level patch of each spare level, derived on its own netlist by
# function and proved against the 1.2 RTL's netlist, and the setup bound of
# its fired-flag masks on the spare level's own routed database. Both steps
# fail where release 1.3 stands (signoff/pending).
.PHONY: put-timing

put-patch: $(PUT_SYNTH) $(SPARE_BASE_BUILD)/final/final.def $(SPARE_ECO_BUILD)/final/final.def $(WALKER_PYTHON)
	@status=0; for level in BASE ECO; do \
	  case $$level in BASE) spare=$(SPARE_BASE_BUILD); out=$(PUT_PATCH_BASE_BUILD);; \
	                  ECO)  spare=$(SPARE_ECO_BUILD);  out=$(PUT_PATCH_ECO_BUILD);; esac; \
	  mkdir -p $$out/patch; \
	  PYTHONPATH=$(WALKER_BUILD)/python python3 scripts/hold_patch.py --netlist $$spare/final/final.v \
	    --new $(PUT_SYNTH) --def $$spare/final/final.def --hold eco/put/hold.py \
	    $(addprefix --lef ,$(WALKER_LEF)) $(addprefix --liberty ,$(WALKER_LIBERTY)) \
	    --json $$out/patch/patch.json > $$out/patch/patch.log 2>&1 || status=1; \
	  echo "== $$spare"; grep -E "^(hold|versions|  still|pointer|proof|patch)" $$out/patch/patch.log; \
	done; exit $$status

put-timing: $(SPARE_BASE_BUILD)/results/spare_3_final.odb $(SPARE_ECO_BUILD)/results/spare_3_final.odb
	@status=0; for level in BASE ECO; do \
	  case $$level in BASE) spare=$(SPARE_BASE_BUILD); out=$(PUT_PATCH_BASE_BUILD); budgets=;; \
	                  ECO)  spare=$(SPARE_ECO_BUILD);  out=$(PUT_PATCH_ECO_BUILD); \
	                        budgets="EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)";; esac; \
	  test -s $$out/patch/patch.json || { echo "put-timing: no $$out/patch/patch.json, run make put-patch"; exit 1; }; \
	  pins="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["hold_driver_pins"]))' $$out/patch/patch.json)"; \
	  env $$budgets FLOW_STAGE=hold_arrival FLOW_IN=$$spare/results/spare_3_final.odb FLOW_REPORTS=$$out/patch \
	    CLOCK_TREE_BUILT=1 HOLD_PINS="$$pins" \
	    $(call layout,flow/hold_arrival.tcl,$$out/patch/hold_arrival.log) || exit 1; \
	  echo "== $$spare"; python3 scripts/hold_bound.py $$out/patch/hold_arrival.log > $$out/patch/hold_bound.rpt || status=1; \
	  cat $$out/patch/hold_bound.rpt; \
	done; exit $$status

# The patch as copies of the 1.2 netlist's changed cones, placed into the
# spare base with the walker ECO's placement and repair step, for the setup
# figure at global route that such a patch reaches. No routed level is made
# from it.
PUT_CONE_BUILD = build/put_cone

.PHONY: put-cone
put-cone: $(PUT_SYNTH) $(SPARE_BASE_BUILD)/results/spare_3_final.odb $(WALKER_PYTHON)
	@mkdir -p $(PUT_CONE_BUILD)/results $(PUT_CONE_BUILD)/reports $(PUT_CONE_BUILD)/final
	PYTHONPATH=$(WALKER_BUILD)/python python3 scripts/functional_patch.py --new $(PUT_SYNTH) \
	  --database $(SPARE_BASE_BUILD)/final/final.v --tie eco/put/hold.py --prefix eco_put \
	  $(addprefix --lef ,$(WALKER_LEF)) $(addprefix --liberty ,$(WALKER_LIBERTY)) \
	  --tcl $(PUT_CONE_BUILD)/patch.tcl --json $(PUT_CONE_BUILD)/patch.json > $(PUT_CONE_BUILD)/patch.log 2>&1 \
	  || { tail -5 $(PUT_CONE_BUILD)/patch.log; exit 1; }
	@tail -1 $(PUT_CONE_BUILD)/patch.log
	FLOW_LIBERTY_FAST="$(LIBERTY_FAST)" CLOCK_TREE_BUILT=1 FLOW_RESULTS=$(PUT_CONE_BUILD)/results \
	  FLOW_REPORTS=$(PUT_CONE_BUILD)/reports FLOW_FINAL=$(PUT_CONE_BUILD)/final ECO_RESULTS=$(PUT_CONE_BUILD)/results \
	  ECO_REPORTS=$(PUT_CONE_BUILD)/reports WALKER_PATCH=$(PUT_CONE_BUILD)/patch.tcl \
	  FLOW_STAGE=eco_place FLOW_IN=$(SPARE_BASE_BUILD)/results/spare_3_final.odb \
	  $(call layout,eco/walker_place.tcl,$(PUT_CONE_BUILD)/place.log)
	@grep "^eco" $(PUT_CONE_BUILD)/place.log


# =============================================================================
# Release 1.3: the 1.2 RTL as a new implementation on the 1.2 floorplan
# =============================================================================

# The base's whole flow, from synthesis to the final database, in a folder of
# its own, on the 1.2 RTL. The outline and core are committed floorplan
# settings, so outline, macro places and orientations, power grid, M7
# reserved bands and pins are those of the 1.2 databases (checked by
# scripts/compare_floorplan.py). The sub-make reruns a stage only when its
# inputs' content changes.
PUT_FLOW_BUILD = build/put_base
PUT_FLOW_FINAL = $(PUT_FLOW_BUILD)/results/10_final.odb

.PHONY: put-flow
put-flow: $(PUT_FLOW_FINAL)

# The sub-make's own rules build the folder, so it does not take this one.
ifneq ($(BUILD),$(PUT_FLOW_BUILD))
$(PUT_FLOW_FINAL): FORCE $(PUT_SOURCE)/.patched
	+$(MAKE) --no-print-directory final BUILD=$(PUT_FLOW_BUILD) RTL_FILES="$(PUT_RTL)"
endif

$(PUT_FLOW_BUILD)/final/final.def $(PUT_FLOW_BUILD)/final/final.v: $(PUT_FLOW_FINAL)

# The spares of specification section 10 go in by the 1.2 spare stage, into
# the fill of the routed database: the same plan, script and reach rule as
# the 1.2 levels, with nothing of the routed base moved.
$(eval $(call spare_level,PUT_BASE,$(PUT_BASE_BUILD),$(PUT_FLOW_FINAL),$(PUT_FLOW_BUILD)/final/final.def,,))

# The revised top: the port ECO stage of release 1.0 (eco/eco.mk) on the
# routed trigger_engine_put database, in a sub-make whose ECO starts there.
# The spare stage reads its final database from DEF, which keeps the supply
# connections but not their rules, so the ECO's new fill would join no
# supply. The power grid's rules go into a copy that the ECO starts from.
PUT_ECO_FINAL = $(PUT_ECO_BUILD)/results/eco_5_final.odb
PUT_ECO_START = $(PUT_ECO_BUILD)/start/put_base.odb

$(PUT_ECO_START): $(PUT_BASE_BUILD)/results/spare_3_final.odb eco/supply_rules.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(PUT_ECO_BUILD)/logs
	FLOW_STAGE=supply_rules FLOW_IN=$< FLOW_OUT=$@ CLOCK_TREE_BUILT=1 \
	  $(call layout,eco/supply_rules.tcl,$(PUT_ECO_BUILD)/logs/supply_rules.log)
	@grep "^supply" $(PUT_ECO_BUILD)/logs/supply_rules.log

# As for the flow, the sub-make's own rules build the folder.
ifneq ($(ECO_BUILD),$(PUT_ECO_BUILD))
$(PUT_ECO_FINAL): $(PUT_ECO_START) $(PUT_BASE_BUILD)/final/final.def eco/launch_pins.py \
                  eco/eco_place.tcl eco/eco_route.tcl $(ROUTE_HOOK) $(FLOW_COMMON)
	+$(MAKE) --no-print-directory eco ECO_BUILD=$(PUT_ECO_BUILD) \
	  ECO_BASE_ODB=$(PUT_ECO_START) ECO_BASE_DEF=$(PUT_BASE_BUILD)/final/final.def

$(PUT_ECO_BUILD)/final/final.def $(PUT_ECO_BUILD)/final/final.v: $(PUT_ECO_FINAL)

$(PUT_ECO_BUILD)/final/final.gds: $(PUT_ECO_FINAL) scripts/stream_gds.py
	+$(MAKE) --no-print-directory eco-gds ECO_BUILD=$(PUT_ECO_BUILD) \
	  ECO_BASE_ODB=$(PUT_ECO_START) ECO_BASE_DEF=$(PUT_BASE_BUILD)/final/final.def
endif

.PHONY: put-base put-eco
put-base: $(addprefix $(PUT_BASE_BUILD)/,final/final.def final/final.v final/final.gds results/spare_3_final.odb reports/spare.rpt)
put-eco:  $(addprefix $(PUT_ECO_BUILD)/,final/final.def final/final.v final/final.gds)

# The routed base with its spare clusters marked
PUT_PICTURE = doc/trigger_engine_put_layout.png

.PHONY: put-picture
put-picture: $(PUT_BASE_BUILD)/final/final.def $(PUT_BASE_BUILD)/spare/spare.json scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $< --spares $(PUT_BASE_BUILD)/spare/spare.json \
	  $(addprefix --lef ,$(LEF_FILES)) --png $(PUT_PICTURE)
	@test -s $(PUT_PICTURE) && test $$(stat -c %s $(PUT_PICTURE)) -lt 300000

# =============================================================================
# Floorplan against the 1.2 levels
# =============================================================================

# Outline, macro places and orientations, pins with their order, M7 reserved
# bands and power grid of a layout against the 1.2 level of the same top.
# The reference is the 1.2 base unless the caller names another.
COMPARE_REFERENCE ?= $(SPARE_BASE_BUILD)/final/final.def

.PHONY: compare-floorplan test-compare-floorplan
compare-floorplan: $(FINAL_DEF) $(COMPARE_REFERENCE)
	@mkdir -p $(CHECKS)
	python3 scripts/compare_floorplan.py --def $(FINAL_DEF) --reference $(COMPARE_REFERENCE) $(COMPARE_OPTIONS) \
	  > $(CHECKS)/compare_floorplan.rpt || { cat $(CHECKS)/compare_floorplan.rpt; exit 1; }
	@cat $(CHECKS)/compare_floorplan.rpt

test-compare-floorplan: $(FINAL_DEF) $(COMPARE_REFERENCE)
	@mkdir -p $(CHECKS)
	python3 tests/compare_floorplan_faults.py --def $(FINAL_DEF) --reference $(COMPARE_REFERENCE) \
	  $(if $(findstring --new-outline,$(COMPARE_OPTIONS)),--new-outline) --work $(CHECKS)/compare_faults > $(CHECKS)/compare_faults.rpt || { cat $(CHECKS)/compare_faults.rpt; exit 1; }
	@cat $(CHECKS)/compare_faults.rpt
