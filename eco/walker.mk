# =============================================================================
# walker.mk    release 1.1 walker hold ECO on both routed levels
# =============================================================================

# The 1.0 sources stay as they are, so that make still rebuilds both 1.0
# databases. The ECO's RTL and bench are a patched copy.
WALKER_BUILD  ?= build/walker
WALKER_SOURCE  = build/walker/source
WALKER_PATCHES = eco/walker/rtl.patch eco/walker/tb.patch
WALKER_DESIGN  = eco/walker/design.json
WALKER_RTL     = $(addprefix $(WALKER_SOURCE)/,$(RTL_FILES))
WALKER_BENCH   = $(WALKER_SOURCE)/tb/trigger_engine_tb.sv
WALKER_SYNTH   = $(WALKER_BUILD)/synth/synth.v

.PHONY: walker-source walker-synth

walker-source: $(WALKER_SOURCE)/.patched
walker-synth:  $(WALKER_SYNTH)

# =============================================================================
# Patched sources
# =============================================================================

INPUTS_walker_source   = $(RTL_FILES) tb/trigger_engine_tb.sv $(WALKER_PATCHES)
SETTINGS_walker_source =

$(WALKER_SOURCE)/.patched: $(STAMPS)/walker_source.inputs
	rm -rf $(WALKER_SOURCE) && mkdir -p $(WALKER_SOURCE)/rtl $(WALKER_SOURCE)/tb
	cp $(RTL_FILES) $(WALKER_SOURCE)/rtl/
	cp tb/trigger_engine_tb.sv $(WALKER_SOURCE)/tb/
	for patch in $(WALKER_PATCHES); do patch -p1 --fuzz=0 -d $(WALKER_SOURCE) < $$patch || exit 1; done
	touch $@

$(WALKER_RTL) $(WALKER_BENCH): $(WALKER_SOURCE)/.patched

# =============================================================================
# Synthesis
# =============================================================================

# The same script and settings as the base, on the patched RTL
INPUTS_walker_synth   = $(WALKER_SOURCE)/.patched $(WALKER_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW)
SETTINGS_walker_synth = $(TOP) $(THREADS)

$(WALKER_SYNTH): private RTL_FILES := $(WALKER_RTL)
$(WALKER_SYNTH): $(STAMPS)/walker_synth.inputs
	@mkdir -p $(WALKER_BUILD)/synth/reports $(WALKER_BUILD)/logs
	$(call synthesize,$@,$(WALKER_BUILD)/synth/reports,$(WALKER_BUILD)/synth/stages,$(WALKER_BUILD)/logs/1_synth.log)
	python3 scripts/vt_mix.py $@ --max-share $(SLVT_MAX_SHARE) > $(WALKER_BUILD)/synth/reports/vt_mix.rpt; \
	  status=$$?; cat $(WALKER_BUILD)/synth/reports/vt_mix.rpt; exit $$status

# =============================================================================
# ECO on each routed level
# =============================================================================

WALKER_LEF     = $(CELL_LEF) $(MACRO_LEF)
WALKER_LIBERTY = $(filter-out $(LIB_MACROS),$(LIBERTY_SLOW))
WALKER_PYTHON  = $(WALKER_BUILD)/python/.installed

# The patch proves its matches with a SAT solver from PyPI.
$(WALKER_PYTHON): eco/walker/requirements.txt
	rm -rf $(@D) && mkdir -p $(@D)
	python3 -m pip install --quiet --disable-pip-version-check --target $(@D) -r $<
	touch $@

# $(call walker_level,level,build,start database,start netlist,event ps,launch ps)
define walker_level
$(1)_BUILD   = $(2)
$(1)_RESULTS = $(2)/results
$(1)_REPORTS = $(2)/reports
$(1)_FINAL   = $(2)/final
$(1)_PATCH   = $(2)/patch/patch.tcl

$(2)/patch/patch.tcl: $(WALKER_SYNTH) $(3) $(4) scripts/functional_patch.py eco/walker/hold.py $(WALKER_PYTHON)
	@mkdir -p $(2)/patch $(2)/logs
	PYTHONPATH=$(WALKER_BUILD)/python python3 scripts/functional_patch.py --new $(WALKER_SYNTH) --database $(4) \
	  --tie eco/walker/hold.py \
	  $(addprefix --lef ,$(WALKER_LEF)) $(addprefix --liberty ,$(WALKER_LIBERTY)) \
	  --tcl $$@.tmp --json $(2)/patch/patch.json > $(2)/logs/patch.log 2>&1 || { tail -5 $(2)/logs/patch.log; exit 1; }
	mv $$@.tmp $$@
	@tail -1 $(2)/logs/patch.log

$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export FLOW_LIBERTY_FAST = $(LIBERTY_FAST)
$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export CLOCK_TREE_BUILT = 1
$(if $(5),$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export EVENT_INPUT_PS = $(5))
$(if $(6),$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export LAUNCH_OUTPUT_PS = $(6))
$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export FLOW_RESULTS = $(2)/results
$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export FLOW_REPORTS = $(2)/reports
$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export FLOW_FINAL = $(2)/final
$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export ECO_RESULTS = $(2)/results
$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export ECO_REPORTS = $(2)/reports
$(2)/results/eco_2_groute.odb $(2)/results/eco_5_final.odb: private export WALKER_PATCH = $(2)/patch/patch.tcl

$(2)/results/eco_2_groute.odb: $(3) $(2)/patch/patch.tcl eco/walker_place.tcl $(FLOW_COMMON)
	@mkdir -p $(2)/results $(2)/reports $(2)/logs
	FLOW_STAGE=eco_place FLOW_IN=$(3) $$(call layout,eco/walker_place.tcl,$(2)/logs/eco_place.log)
	@grep "^eco" $(2)/logs/eco_place.log

$(2)/results/eco_5_final.odb: $(2)/results/eco_2_groute.odb eco/eco_route.tcl $(ROUTE_HOOK) $(FLOW_COMMON)
	@mkdir -p $(2)/final
	FLOW_STAGE=eco_5_final FLOW_IN=$$< $$(call layout,eco/eco_route.tcl,$(2)/logs/eco_route.log)
	@cat $(2)/reports/eco_5_final.summary

$(2)/final/final.def $(2)/final/final.v: $(2)/results/eco_5_final.odb

$(2)/final/final.gds: $(2)/results/eco_5_final.odb scripts/stream_gds.py
	klayout -zz -rd def_file=$(2)/final/final.def -rd tech=$(GDS_TECH) -rd lef="$(LEF_FILES)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_EMPTY)' -rd top=$(TOP) -rd output=$$@ \
	  -r scripts/stream_gds.py > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -3 $(2)/logs/gds.log
endef

WALKER_BASE_BUILD = build/trigger_engine_walker
WALKER_ECO_BUILD  = build/trigger_engine_eco_walker

$(eval $(call walker_level,WALKER_BASE,$(WALKER_BASE_BUILD),$(RESULTS)/10_final.odb,$(FINAL_DIR)/final.v,,))
$(eval $(call walker_level,WALKER_ECO,$(WALKER_ECO_BUILD),$(ECO_RESULTS)/eco_5_final.odb,$(ECO_FINAL)/final.v,$(ECO_EVENT_INPUT_PS),$(ECO_LAUNCH_OUTPUT_PS)))

.PHONY: walker-base walker-eco
walker-base: $(addprefix $(WALKER_BASE_BUILD)/final/,final.def final.v final.gds)
walker-eco:  $(addprefix $(WALKER_ECO_BUILD)/final/,final.def final.v final.gds)

WALKER_BASE_DESIGN = trigger_engine_walker
WALKER_ECO_DESIGN  = trigger_engine_eco_walker
WALKER_BASE_CONFIG = signoff/$(WALKER_BASE_DESIGN).toml
WALKER_ECO_CONFIG  = signoff/$(WALKER_ECO_DESIGN).toml

# =============================================================================
# Landing checks
# =============================================================================

# The patched copy's source checks, and the early sign-off of both ECO
# levels on the patched RTL's netlist, which CI does not place
.PHONY: walker-signoff-source walker-early

walker-signoff-source: $(WALKER_SOURCE)/.patched
	signoff run $(WALKER_BASE_CONFIG) -D base=$(BUILD) -D walker=$(WALKER_BUILD) -D build=$(WALKER_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --only lock,design,bench --out $(BUILD)/signoff_walker_source

walker-early: $(WALKER_SYNTH)
	signoff run $(WALKER_BASE_CONFIG) -D base=$(BUILD) -D walker=$(WALKER_BUILD) -D build=$(WALKER_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --early $(WALKER_SYNTH) --out $(BUILD)/signoff_walker_early
	signoff run $(WALKER_ECO_CONFIG) -D start=$(ECO_BUILD) -D walker=$(WALKER_BUILD) -D build=$(WALKER_ECO_BUILD) \
	  -j $(SOURCE_THREADS) --early $(WALKER_SYNTH) --out $(BUILD)/signoff_eco_walker_early

# =============================================================================
# Fire pick to trigger-word read path
# =============================================================================

# Placement estimates on the routed start, after the patch and after the
# repair, each in a session of its own
READ_PATH_STAGES = $(RESULTS)/10_final.odb $(WALKER_BASE_BUILD)/results/eco_1_place.odb \
                   $(WALKER_BASE_BUILD)/results/eco_2_groute.odb

.PHONY: walker-read-path
walker-read-path: | $(READ_PATH_STAGES)
	@mkdir -p $(WALKER_BASE_BUILD)/reports $(WALKER_BASE_BUILD)/logs
	@for database in $(READ_PATH_STAGES); do \
	  stage=read_path_$$(basename $$database .odb); \
	  FLOW_STAGE=$$stage FLOW_IN=$$database FLOW_REPORTS=$(WALKER_BASE_BUILD)/reports CLOCK_TREE_BUILT=1 \
	    $(call layout,flow/read_path.tcl,$(WALKER_BASE_BUILD)/logs/$$stage.log); \
	  grep "fire pick" $(WALKER_BASE_BUILD)/logs/$$stage.log; \
	done

# =============================================================================
# Picture
# =============================================================================

# The routed 1.1 base for the documents, as the base's picture
WALKER_PICTURE = doc/trigger_engine_walker_layout.png

.PHONY: walker-picture
walker-picture: $(WALKER_BASE_BUILD)/final/final.def
	@mkdir -p $(WALKER_BASE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(WALKER_PICTURE) PICTURE_RESOLUTION=0.6 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(WALKER_BASE_BUILD)/logs/picture.log 2>&1
	@test -s $(WALKER_PICTURE) && test $$(stat -c %s $(WALKER_PICTURE)) -lt 300000
