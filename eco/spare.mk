# =============================================================================
# spare.mk    release 1.2 spare cells in both routed 1.1 levels
# =============================================================================

# The spares go into the fill of the final 1.1 databases. Nothing else
# moves, and only the tie nets are routed, with every other wire held.
SPARE_PLAN    = eco/spare/plan.json
SPARE_PREFIX  = spare
SPARE_LAYERS  = M2-M4

# $(call spare_level,level,build,start database,start DEF,event ps,launch ps)
define spare_level
$(1)_BUILD = $(2)

INPUTS_$(1)_sites   = $(4) $(SPARE_PLAN) scripts/spare_cells.py $(CELL_LEF)
SETTINGS_$(1)_sites =

$(2)/spare/spare.tcl: $(STAMPS)/$(1)_sites.inputs
	@mkdir -p $(2)/spare $(2)/logs
	python3 scripts/spare_cells.py --def $(4) $(addprefix --lef ,$(CELL_LEF)) --plan $(SPARE_PLAN) \
	  --tcl $$@.tmp --json $(2)/spare/spare.json > $(2)/logs/spare_cells.log 2>&1 || { cat $(2)/logs/spare_cells.log; exit 1; }
	mv $$@.tmp $$@
	@cat $(2)/logs/spare_cells.log

$(2)/results/spare_1_place.odb $(2)/results/spare_2_route.def $(2)/results/spare_3_final.odb: private export CLOCK_TREE_BUILT = 1
$(2)/results/spare_3_final.odb: private export FLOW_LIBERTY_FAST = $(LIBERTY_FAST)
$(if $(5),$(2)/results/spare_1_place.odb $(2)/results/spare_3_final.odb: private export EVENT_INPUT_PS = $(5))
$(if $(6),$(2)/results/spare_1_place.odb $(2)/results/spare_3_final.odb: private export LAUNCH_OUTPUT_PS = $(6))
$(2)/results/spare_1_place.odb $(2)/results/spare_2_route.def $(2)/results/spare_3_final.odb: private export FLOW_RESULTS = $(2)/results
$(2)/results/spare_1_place.odb $(2)/results/spare_2_route.def $(2)/results/spare_3_final.odb: private export FLOW_REPORTS = $(2)/reports
$(2)/results/spare_1_place.odb $(2)/results/spare_2_route.def $(2)/results/spare_3_final.odb: private export FLOW_FINAL = $(2)/final

INPUTS_$(1)_place   = $(3) $(2)/spare/spare.tcl eco/spare_place.tcl $(FLOW_COMMON)
SETTINGS_$(1)_place = $(SPARE_PREFIX)

$(2)/results/spare_1_place.odb: $(STAMPS)/$(1)_place.inputs
	@mkdir -p $(2)/results $(2)/reports $(2)/final
	FLOW_STAGE=spare_1_place FLOW_IN=$(3) SPARE_TCL=$(2)/spare/spare.tcl SPARE_PREFIX=$(SPARE_PREFIX) \
	  $$(call layout,eco/spare_place.tcl,$(2)/logs/spare_place.log)
	@grep "^spare" $(2)/logs/spare_place.log

$(2)/results/spare_1_place.def $(2)/results/spare_1_place.nets $(2)/final/final.v: $(2)/results/spare_1_place.odb

INPUTS_$(1)_route   = $(2)/results/spare_1_place.def $(2)/results/spare_1_place.nets eco/held_route.tcl $(LEF_FILES)
SETTINGS_$(1)_route = $(SPARE_LAYERS) $(DRT_END_ITER)

$(2)/results/spare_2_route.def: $(STAMPS)/$(1)_route.inputs
	FLOW_STAGE=spare_2_route FLOW_IN=$(2)/results/spare_1_place.def FLOW_OUT=$$@ \
	  ROUTE_NETS=$(2)/results/spare_1_place.nets HELD_ROUTE_LAYERS=$(SPARE_LAYERS) \
	  $$(call layout,eco/held_route.tcl,$(2)/logs/spare_route.log)
	@grep "^held\|Total wire length\|violations" $(2)/logs/spare_route.log | tail -4

$(2)/final/final.def: $(2)/results/spare_2_route.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --def $(2)/results/spare_1_place.def --routed $$< \
	  --nets $(2)/results/spare_1_place.nets --out $$@

$(2)/results/spare_3_final.odb: $(2)/final/final.def eco/held_final.tcl $(FLOW_COMMON)
	FLOW_STAGE=spare_3_final FLOW_IN=$(2)/final/final.def \
	  $$(call layout,eco/held_final.tcl,$(2)/logs/spare_final.log)
	@cat $(2)/reports/spare_3_final.summary

$(2)/final/final.gds: $(2)/final/final.def scripts/stream_gds.py
	klayout -zz -rd def_file=$(2)/final/final.def -rd tech=$(GDS_TECH) -rd lef="$(LEF_FILES)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_EMPTY)' -rd top=$(TOP) -rd output=$$@ \
	  -r scripts/stream_gds.py > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(2)/logs/gds.log

$(2)/reports/spare.rpt: $(2)/final/final.def $(4) scripts/spare_report.py
	python3 scripts/spare_report.py --start $(4) --def $(2)/final/final.def $(addprefix --lef ,$(CELL_LEF)) \
	  --prefix $(SPARE_PREFIX) > $$@.tmp && mv $$@.tmp $$@
	@cat $$@
endef

SPARE_BASE_BUILD = build/trigger_engine_spare
SPARE_ECO_BUILD  = build/trigger_engine_eco_spare

$(eval $(call spare_level,SPARE_BASE,$(SPARE_BASE_BUILD),$(WALKER_BASE_BUILD)/results/eco_5_final.odb,$(WALKER_BASE_BUILD)/final/final.def,,))
$(eval $(call spare_level,SPARE_ECO,$(SPARE_ECO_BUILD),$(WALKER_ECO_BUILD)/results/eco_5_final.odb,$(WALKER_ECO_BUILD)/final/final.def,$(ECO_EVENT_INPUT_PS),$(ECO_LAUNCH_OUTPUT_PS)))

.PHONY: spare-base spare-eco
spare-base: $(addprefix $(SPARE_BASE_BUILD)/,final/final.def final/final.v final/final.gds results/spare_3_final.odb reports/spare.rpt)
spare-eco:  $(addprefix $(SPARE_ECO_BUILD)/,final/final.def final/final.v final/final.gds results/spare_3_final.odb reports/spare.rpt)

SPARE_BASE_DESIGN = trigger_engine_spare
SPARE_ECO_DESIGN  = trigger_engine_eco_spare
SPARE_BASE_CONFIG = signoff/$(SPARE_BASE_DESIGN).toml
SPARE_ECO_CONFIG  = signoff/$(SPARE_ECO_DESIGN).toml

# =============================================================================
# Landing checks
# =============================================================================

# The early sign-off of both spare levels on the 1.1 RTL's netlist, which CI
# does not place
.PHONY: spare-early

spare-early: $(WALKER_SYNTH)
	signoff run $(SPARE_BASE_CONFIG) -D start=$(WALKER_BASE_BUILD) -D walker=$(WALKER_BUILD) -D build=$(SPARE_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --early $(WALKER_SYNTH) --out $(BUILD)/signoff_spare_early
	signoff run $(SPARE_ECO_CONFIG) -D start=$(WALKER_ECO_BUILD) -D walker=$(WALKER_BUILD) -D build=$(SPARE_ECO_BUILD) \
	  -j $(SOURCE_THREADS) --early $(WALKER_SYNTH) --out $(BUILD)/signoff_eco_spare_early

# =============================================================================
# Picture
# =============================================================================

# The spare clusters of the 1.2 base over its macros and logic cells
SPARE_PICTURE = doc/trigger_engine_spare_layout.png

.PHONY: spare-picture
spare-picture: $(SPARE_BASE_BUILD)/final/final.def $(SPARE_BASE_BUILD)/spare/spare.json scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $< --spares $(SPARE_BASE_BUILD)/spare/spare.json \
	  $(addprefix --lef ,$(LEF_FILES)) --png $(SPARE_PICTURE)
	@test -s $(SPARE_PICTURE) && test $$(stat -c %s $(SPARE_PICTURE)) -lt 300000
