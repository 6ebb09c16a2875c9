# =============================================================================
# handoff.mk    abstract, timing, parasitic and constraint views
# =============================================================================

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
SDC_VIEWS       = constraints/func_views.sdc

.PHONY: handoff base-handoff eco-handoff walker-base-handoff walker-eco-handoff spare-base-handoff spare-eco-handoff \
        put-base-handoff put-eco-handoff arm-base-handoff arm-eco-handoff fast-handoff compact-handoff handoff-views \
        handoff-sources

# =============================================================================
# Levels
# =============================================================================

# Each level's views come from its final DEF, netlist and GDS, in a sub-make
# of its own, and its RTL and testbench from the design that its sign-off
# configuration names. The ECO's constraints take the revised top level's
# budgets. A kept layout is taken as it is (release.mk).
handoff: base-handoff eco-handoff walker-base-handoff walker-eco-handoff spare-base-handoff spare-eco-handoff \
         put-base-handoff put-eco-handoff arm-base-handoff arm-eco-handoff fast-handoff compact-handoff

base-handoff:
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff HANDOFF_FINAL=$(BASE_LAYOUT) \
	  HANDOFF_LOGS=$(LOGS) HANDOFF_LEVEL=base HANDOFF_CONFIG=$(SIGNOFF_CONFIG)

eco-handoff:
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(ECO_BUILD)/handoff HANDOFF_FINAL=$(ECO_LAYOUT) \
	  HANDOFF_LOGS=$(ECO_LOGS) HANDOFF_LEVEL=eco HANDOFF_CONFIG=$(ECO_CONFIG) \
	  HANDOFF_BUDGETS="EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)"

# Release 1.1: both levels with the walker hold ECO
walker-base-handoff: $(WALKER_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(WALKER_BASE_BUILD)/handoff \
	  HANDOFF_FINAL=$(WALKER_BASE_LAYOUT) HANDOFF_LOGS=$(WALKER_BASE_BUILD)/logs HANDOFF_LEVEL=walker-base \
	  HANDOFF_CONFIG=$(WALKER_BASE_CONFIG)

walker-eco-handoff: $(WALKER_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(WALKER_ECO_BUILD)/handoff \
	  HANDOFF_FINAL=$(WALKER_ECO_LAYOUT) HANDOFF_LOGS=$(WALKER_ECO_BUILD)/logs HANDOFF_LEVEL=walker-eco \
	  HANDOFF_CONFIG=$(WALKER_ECO_CONFIG) \
	  HANDOFF_BUDGETS="EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)"

# Release 1.2: both 1.1 levels with spare cells
spare-base-handoff: $(WALKER_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(SPARE_BASE_BUILD)/handoff \
	  HANDOFF_FINAL=$(SPARE_BASE_LAYOUT) HANDOFF_LOGS=$(SPARE_BASE_BUILD)/logs HANDOFF_LEVEL=spare-base \
	  HANDOFF_CONFIG=$(SPARE_BASE_CONFIG)

spare-eco-handoff: $(WALKER_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(SPARE_ECO_BUILD)/handoff \
	  HANDOFF_FINAL=$(SPARE_ECO_LAYOUT) HANDOFF_LOGS=$(SPARE_ECO_BUILD)/logs HANDOFF_LEVEL=spare-eco \
	  HANDOFF_CONFIG=$(SPARE_ECO_CONFIG) \
	  HANDOFF_BUDGETS="EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)"

# Release 1.3: the 1.2 RTL's new implementation and its revised top
put-base-handoff: $(PUT_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(PUT_BASE_BUILD)/handoff \
	  HANDOFF_FINAL=$(PUT_BASE_LAYOUT) HANDOFF_LOGS=$(PUT_BASE_BUILD)/logs HANDOFF_LEVEL=put-base \
	  HANDOFF_CONFIG=$(PUT_BASE_CONFIG)

put-eco-handoff: $(PUT_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(PUT_ECO_BUILD)/handoff \
	  HANDOFF_FINAL=$(PUT_ECO_LAYOUT) HANDOFF_LOGS=$(PUT_ECO_BUILD)/logs HANDOFF_LEVEL=put-eco \
	  HANDOFF_CONFIG=$(PUT_ECO_CONFIG) \
	  HANDOFF_BUDGETS="EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)"

# Release 1.4: the 1.4 RTL's new implementation and its revised top
arm-base-handoff: $(ARM_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(ARM_BASE_BUILD)/handoff \
	  HANDOFF_FINAL=$(ARM_BASE_LAYOUT) HANDOFF_LOGS=$(ARM_BASE_BUILD)/logs HANDOFF_LEVEL=arm-base \
	  HANDOFF_CONFIG=$(ARM_BASE_CONFIG)

arm-eco-handoff: $(ARM_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(ARM_ECO_BUILD)/handoff \
	  HANDOFF_FINAL=$(ARM_ECO_LAYOUT) HANDOFF_LOGS=$(ARM_ECO_BUILD)/logs HANDOFF_LEVEL=arm-eco \
	  HANDOFF_CONFIG=$(ARM_ECO_CONFIG) \
	  HANDOFF_BUDGETS="EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)"

# Release 1.5: the 1 GHz grade, at its own period and budgets
fast-handoff: $(FAST_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(FAST_LEVEL_BUILD)/handoff \
	  HANDOFF_FINAL=$(FAST_LAYOUT) HANDOFF_LOGS=$(FAST_LEVEL_BUILD)/logs HANDOFF_LEVEL=fast \
	  HANDOFF_CONFIG=$(FAST_CONFIG) HANDOFF_BUDGETS="$(FAST_TIMING)"

# Release 1.6: the compact derivative, at the revised top's budgets
compact-handoff: $(ARM_SOURCE)/.patched
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(COMPACT_LEVEL_BUILD)/handoff \
	  HANDOFF_FINAL=$(COMPACT_LAYOUT) HANDOFF_LOGS=$(COMPACT_LEVEL_BUILD)/logs HANDOFF_LEVEL=compact \
	  HANDOFF_CONFIG=$(COMPACT_CONFIG) HANDOFF_BUDGETS="$(COMPACT_TIMING)"

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_FINAL   ?= $(BASE_LAYOUT)
HANDOFF_LOGS    ?= $(LOGS)
HANDOFF_LEVEL   ?= base
HANDOFF_BUDGETS ?=
HANDOFF_CONFIG  ?= $(SIGNOFF_CONFIG)
HANDOFF_DEF      = $(HANDOFF_FINAL)/final.def

# =============================================================================
# Corners
# =============================================================================

# The SRAMs have a typical view only, which every corner takes.
LIBERTY_TYPICAL    = $(subst _SS_,_TT_,$(LIB_LVT) $(LIB_SLVT)) $(LIB_MACROS)
HANDOFF_LIBERTY_SS = $(LIBERTY_SLOW)
HANDOFF_LIBERTY_TT = $(LIBERTY_TYPICAL)
HANDOFF_LIBERTY_FF = $(LIBERTY_FAST)

# =============================================================================
# Views
# =============================================================================

HANDOFF_VIEWS = $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).gds \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) $(HANDOFF)/README.txt

handoff-views: $(HANDOFF_VIEWS) handoff-sources
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF)/rtl $(HANDOFF)/tb

$(HANDOFF)/$(TOP).lef: $(HANDOFF_DEF) flow/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_VIEW=abstract HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LIBERTY= HANDOFF_OUTPUT=$@ \
	  $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/handoff_abstract.log)
	@test -s $@

# One session a corner, with that corner's libraries alone
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_DEF) $$(HANDOFF_LIBERTY_$$*) $(SDC_VIEWS) $(SDC_FUNC) \
                                                  flow/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_VIEW=timing HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" HANDOFF_SDC=$(SDC_VIEWS) \
	  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$*.spef HANDOFF_OUTPUT=$(HANDOFF)/$(TOP)_$*.lib $(HANDOFF_BUDGETS) \
	  $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/handoff_$*.log)
	@test -s $(HANDOFF)/$(TOP)_$*.lib && test -s $(HANDOFF)/$(TOP)_$*.spef

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_DEF) $(HANDOFF)/$(TOP)_SS.spef constraints/%.sdc flow/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_VIEW=constraints HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LIBERTY="$(LIBERTY_SLOW)" \
	  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_SS.spef HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUTPUT=$@ $(HANDOFF_BUDGETS) \
	  $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/handoff_$*.log)
	@test -s $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_FINAL)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).gds: $(HANDOFF_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# =============================================================================
# RTL and testbench
# =============================================================================

# The RTL that the level was synthesized from and its testbench, as the
# design file of its sign-off configuration lists them. The later levels'
# RTL exists only as the patched copy in the build folder, so the files are
# copied again on every run.
HANDOFF_DESIGN ?= $(shell python3 -c "import sys, tomllib; print(tomllib.load(open(sys.argv[1], 'rb'))['design'])" \
                    $(HANDOFF_CONFIG))

# $(call design_files,key)
design_files = python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print(' '.join($(1)))" \
  $(HANDOFF_DESIGN)

handoff-sources:
	@test -f "$(HANDOFF_DESIGN)" || { echo "handoff: $(HANDOFF_CONFIG) names no design file"; exit 1; }
	@rm -rf $(HANDOFF)/rtl $(HANDOFF)/tb && mkdir -p $(HANDOFF)/rtl $(HANDOFF)/tb
	@rtl="$$($(call design_files,design['files']))" && bench="$$($(call design_files,design['bench']['files']))" \
	  || exit 1; \
	for file in $$rtl $$bench; do \
	  test -s $$file || { echo "handoff: $$file, named in $(HANDOFF_DESIGN), is missing or empty"; exit 1; }; \
	done; \
	cp $$rtl $(HANDOFF)/rtl/ && cp $$bench $(HANDOFF)/tb/ && \
	echo "handoff: $(HANDOFF_DESIGN) gives $$(ls $(HANDOFF)/rtl | wc -l) RTL and $$(ls $(HANDOFF)/tb | wc -l) testbench files"

# =============================================================================
# Notes
# =============================================================================

# The notes give the level, the port budgets read back from the written
# constraints, what rests on the SRAMs' typical view, and the RTL and
# testbench with their hashes.
$(HANDOFF)/README.txt: $(filter-out %/README.txt,$(HANDOFF_VIEWS)) scripts/handoff_notes.py handoff-sources
	python3 scripts/handoff_notes.py --folder $(HANDOFF) --top $(TOP) --level $(HANDOFF_LEVEL) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) $(HANDOFF_BUDGETS:%=--expect %) \
	  --design $(HANDOFF_DESIGN) --output $@
