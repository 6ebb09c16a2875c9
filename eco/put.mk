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
# Held branch of the release 1.3 ECO
# =============================================================================

# The 1.2 RTL with the put-field hold's condition (put_write_valid & forced)
# taken as true, synthesized by the same script. It is no design: its
# netlist gives the picker's function in the cycles of a forced put-field
# write, which the ECO selects there (scripts/hold_select.py).
PUT_HELD_BUILD  ?= build/put_held
PUT_HELD_SOURCE  = $(PUT_HELD_BUILD)/source
PUT_HELD_RTL     = $(addprefix $(PUT_HELD_SOURCE)/,$(RTL_FILES))
PUT_HELD_SYNTH   = $(PUT_HELD_BUILD)/synth/synth.v

INPUTS_put_held_source   = $(PUT_SOURCE)/.patched $(PUT_RTL) eco/put/held.patch
SETTINGS_put_held_source =

$(PUT_HELD_SOURCE)/.patched: $(STAMPS)/put_held_source.inputs
	rm -rf $(PUT_HELD_SOURCE) && mkdir -p $(PUT_HELD_SOURCE)/rtl
	cp $(PUT_RTL) $(PUT_HELD_SOURCE)/rtl/
	patch -p1 --fuzz=0 -d $(PUT_HELD_SOURCE) < eco/put/held.patch
	touch $@

$(PUT_HELD_RTL): $(PUT_HELD_SOURCE)/.patched

INPUTS_put_held_synth   = $(PUT_HELD_SOURCE)/.patched $(PUT_HELD_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW)
SETTINGS_put_held_synth = $(TOP) $(THREADS)

$(PUT_HELD_SYNTH): private RTL_FILES := $(PUT_HELD_RTL)
$(PUT_HELD_SYNTH): $(STAMPS)/put_held_synth.inputs
	@mkdir -p $(PUT_HELD_BUILD)/synth/reports $(PUT_HELD_BUILD)/logs
	$(call synthesize,$@,$(PUT_HELD_BUILD)/synth/reports,$(PUT_HELD_BUILD)/synth/stages,$(PUT_HELD_BUILD)/logs/1_synth.log)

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
PUT_BASE_CONFIG = signoff/trigger_engine_put.toml
PUT_ECO_CONFIG  = signoff/trigger_engine_eco_put.toml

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
	signoff run $(PUT_ECO_CONFIG) -D start=$(SPARE_ECO_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_ECO_BUILD) \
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
	  case $$level in BASE) spare=$(SPARE_BASE_BUILD); out=$(PUT_BASE_BUILD);; \
	                  ECO)  spare=$(SPARE_ECO_BUILD);  out=$(PUT_ECO_BUILD);; esac; \
	  mkdir -p $$out/patch; \
	  PYTHONPATH=$(WALKER_BUILD)/python python3 scripts/hold_patch.py --netlist $$spare/final/final.v \
	    --new $(PUT_SYNTH) --def $$spare/final/final.def --hold eco/put/hold.py \
	    $(addprefix --lef ,$(WALKER_LEF)) $(addprefix --liberty ,$(WALKER_LIBERTY)) \
	    --json $$out/patch/patch.json > $$out/patch/patch.log 2>&1 || status=1; \
	  echo "== $$spare"; grep -E "^(hold|versions|  still|pointer|proof|patch)" $$out/patch/patch.log; \
	done; exit $$status

put-timing: $(SPARE_BASE_BUILD)/results/spare_3_final.odb $(SPARE_ECO_BUILD)/results/spare_3_final.odb
	@status=0; for level in BASE ECO; do \
	  case $$level in BASE) spare=$(SPARE_BASE_BUILD); out=$(PUT_BASE_BUILD); budgets=;; \
	                  ECO)  spare=$(SPARE_ECO_BUILD);  out=$(PUT_ECO_BUILD); \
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
# Release 1.3: the late-select ECO on both spare levels
# =============================================================================

# One scripted stage, run on each spare level: the patch by function
# (scripts/hold_select.py), the new cells placed into fill with every start
# cell kept (eco/put_place.tcl), the changed nets routed on M2 to M5 with
# every other wire held (eco/held_route.tcl, scripts/splice_nets.py), then
# the final database and the GDS. Where release 1.3 stands, the routing step
# stops: its global route overflows on M2 and M4 (run put_select), so the
# put levels have no layout.
PUT_PREFIX = eco_put
PUT_LAYERS = M2-M5

# The patch: selects at the changed endpoints (scripts/hold_select.py), or at
# inner nets of the picker (scripts/hold_cut.py), which run put_select found
# no smaller once the endpoints that still differ take selects of their own.
PUT_PATCH_SCRIPT = scripts/hold_select.py

# A new cell takes a free spare of its function within this reach when its
# setup slack on the global route's wires leaves this margin for the
# spare's smaller LVT cell and longer wires.
PUT_SETUP_MARGIN   = 10

# The new cells are spread to this density around the locked start cells,
# routes considered, after their least-wire-length places.
PUT_SPREAD_DENSITY = 0.65
PUT_SPARE_REACH_UM = 10
PUT_SPARE_SLACK_PS = 60

define put_level
INPUTS_$(1)_select   = $(3)/final/final.v $(PUT_SYNTH) $(PUT_HELD_SYNTH) eco/put/hold.py $(PUT_PATCH_SCRIPT) \
                       scripts/functional_patch.py $(WALKER_LEF) $(WALKER_LIBERTY)
SETTINGS_$(1)_select = $(PUT_PREFIX)

$(2)/patch/patch.tcl: $(STAMPS)/$(1)_select.inputs $(WALKER_PYTHON)
	@mkdir -p $(2)/patch $(2)/logs
	PYTHONPATH=$(WALKER_BUILD)/python python3 $(PUT_PATCH_SCRIPT) --database $(3)/final/final.v \
	  --new $(PUT_SYNTH) --held $(PUT_HELD_SYNTH) --hold eco/put/hold.py --prefix $(PUT_PREFIX) \
	  $(addprefix --lef ,$(WALKER_LEF)) $(addprefix --liberty ,$(WALKER_LIBERTY)) \
	  --tcl $$@.tmp --json $(2)/patch/patch.json > $(2)/logs/put_patch.log 2>&1 \
	  || { tail -30 $(2)/logs/put_patch.log; exit 1; }
	mv $$@.tmp $$@
	@grep -E "^(hold|ties|endpoints|candidates|cut|patch|proof)" $(2)/logs/put_patch.log

$(2)/results/put_1_place.odb $(2)/results/put_3_final.odb: private export CLOCK_TREE_BUILT = 1
$(2)/results/put_1_place.odb $(2)/results/put_3_final.odb: private export FLOW_LIBERTY_FAST = $(LIBERTY_FAST)
$(if $(4),$(2)/results/put_1_place.odb $(2)/results/put_3_final.odb: private export EVENT_INPUT_PS = $(4))
$(if $(5),$(2)/results/put_1_place.odb $(2)/results/put_3_final.odb: private export LAUNCH_OUTPUT_PS = $(5))
$(2)/results/put_1_place.odb $(2)/results/put_2_route.def $(2)/results/put_3_final.odb: private export FLOW_RESULTS = $(2)/results
$(2)/results/put_1_place.odb $(2)/results/put_2_route.def $(2)/results/put_3_final.odb: private export FLOW_REPORTS = $(2)/reports
$(2)/results/put_1_place.odb $(2)/results/put_2_route.def $(2)/results/put_3_final.odb: private export FLOW_FINAL = $(2)/final

INPUTS_$(1)_place   = $(3)/results/spare_3_final.odb $(2)/patch/patch.tcl eco/put_place.tcl eco/put_spares.tcl \
                      $(FLOW_COMMON)
SETTINGS_$(1)_place = $(PUT_PREFIX) $(4) $(5) $(PUT_SETUP_MARGIN) $(PUT_SPREAD_DENSITY) $(PUT_SPARE_REACH_UM) $(PUT_SPARE_SLACK_PS)

$(2)/results/put_1_place.odb: $(STAMPS)/$(1)_place.inputs
	@mkdir -p $(2)/results $(2)/reports $(2)/final
	FLOW_STAGE=put_1_place FLOW_IN=$(3)/results/spare_3_final.odb PUT_PATCH=$(2)/patch/patch.tcl \
	  PUT_PREFIX=$(PUT_PREFIX) PUT_SPARES_TCL=eco/put_spares.tcl PUT_SPARE_REACH_UM=$(PUT_SPARE_REACH_UM) \
	  PUT_SPARE_SLACK_PS=$(PUT_SPARE_SLACK_PS) PUT_SETUP_MARGIN=$(PUT_SETUP_MARGIN) \
	  PUT_SPREAD_DENSITY=$(PUT_SPREAD_DENSITY) $$(call layout,eco/put_place.tcl,$(2)/logs/put_place.log)
	@grep "^put" $(2)/logs/put_place.log

$(2)/results/put_1_place.def $(2)/results/put_1_place.nets $(2)/results/put_1_place.insts $(2)/final/final.v: \
  $(2)/results/put_1_place.odb

INPUTS_$(1)_route   = $(2)/results/put_1_place.def $(2)/results/put_1_place.nets $(2)/results/put_1_place.insts \
                      eco/held_route.tcl $(LEF_FILES)
SETTINGS_$(1)_route = $(PUT_LAYERS) $(DRT_END_ITER)

$(2)/results/put_2_route.def: $(STAMPS)/$(1)_route.inputs
	FLOW_STAGE=put_2_route FLOW_IN=$(2)/results/put_1_place.def FLOW_OUT=$$@ \
	  ROUTE_NETS=$(2)/results/put_1_place.nets HELD_ROUTE_LAYERS=$(PUT_LAYERS) \
	  HELD_CLEAR_INSTS=$(2)/results/put_1_place.insts $$(call layout,eco/held_route.tcl,$(2)/logs/put_route.log)
	@grep "^held\|Total wire length\|violations" $(2)/logs/put_route.log | tail -4

$(2)/final/final.def: $(2)/results/put_2_route.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --def $(2)/results/put_1_place.def --routed $$< \
	  --nets $(2)/results/put_2_route.def.nets --out $$@

$(2)/results/put_3_final.odb: $(2)/final/final.def eco/held_final.tcl $(FLOW_COMMON)
	FLOW_STAGE=put_3_final FLOW_IN=$(2)/final/final.def \
	  $$(call layout,eco/held_final.tcl,$(2)/logs/put_final.log)
	@cat $(2)/reports/put_3_final.summary

$(2)/final/final.gds: $(2)/final/final.def scripts/stream_gds.py
	klayout -zz -rd def_file=$(2)/final/final.def -rd tech=$(GDS_TECH) -rd lef="$(LEF_FILES)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_EMPTY)' -rd top=$(TOP) -rd output=$$@ \
	  -r scripts/stream_gds.py > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(2)/logs/gds.log
endef

$(eval $(call put_level,PUT_BASE,$(PUT_BASE_BUILD),$(SPARE_BASE_BUILD),,))
$(eval $(call put_level,PUT_ECO,$(PUT_ECO_BUILD),$(SPARE_ECO_BUILD),$(ECO_EVENT_INPUT_PS),$(ECO_LAUNCH_OUTPUT_PS)))

.PHONY: put-base put-eco
put-base: $(addprefix $(PUT_BASE_BUILD)/,final/final.def final/final.v final/final.gds results/put_3_final.odb)
put-eco:  $(addprefix $(PUT_ECO_BUILD)/,final/final.def final/final.v final/final.gds results/put_3_final.odb)

# The placed patch of the base over the layout, new cells and used spares
# marked. It shows the placement step only, since no put level is routed.
PUT_PICTURE = doc/trigger_engine_put_placement.png

.PHONY: put-picture
put-picture: $(PUT_BASE_BUILD)/results/put_1_place.def scripts/put_picture.py
	$(PYTHON_EXE) scripts/put_picture.py --start $(SPARE_BASE_BUILD)/final/final.def --def $< \
	  --spares-used $(PUT_BASE_BUILD)/reports/put_spares.txt $(addprefix --lef ,$(LEF_FILES)) --png $(PUT_PICTURE)
	@test -s $(PUT_PICTURE) && test $$(stat -c %s $(PUT_PICTURE)) -lt 300000
