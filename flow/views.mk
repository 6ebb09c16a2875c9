# =============================================================================
# views.mk    read-back of a level's hand-off views in a top
# =============================================================================

VIEWS_LEVEL_BUILD ?= build/trigger_engine_eco_arm
VIEWS_HANDOFF     ?= $(VIEWS_LEVEL_BUILD)/handoff
VIEWS_LEF         ?= $(VIEWS_HANDOFF)/$(TOP).lef
VIEWS_MODEL       ?= $(VIEWS_HANDOFF)/$(TOP)_SS.lib
VIEWS_SPEF        ?= $(VIEWS_HANDOFF)/$(TOP)_SS.spef
VIEWS_FLAT_DEF    ?= $(VIEWS_LEVEL_BUILD)/final/final.def
VIEWS_DIE_DEF     ?= $(VIEWS_FLAT_DEF)
VIEWS_DIE         ?=
VIEWS_EDGES       ?=
VIEWS_PLAN        ?= revised
VIEWS_FLAT        ?= $(SIGNOFF_OUT)/$(ARM_ECO_DESIGN)
VIEWS_BUDGETS     ?= EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS)
VIEWS_WORK        ?= build/views_check/$(notdir $(VIEWS_LEVEL_BUILD))
VIEWS_FLAT_TIMING ?= $(VIEWS_WORK)/flat.tsv
VIEWS_THREADS     ?= 4

VIEWS_ARGS = --lef $(VIEWS_LEF) --liberty $(VIEWS_MODEL)

.PHONY: views-check test-views-check

views-check test-views-check $(VIEWS_FLAT_TIMING): THREADS = $(VIEWS_THREADS)

# =============================================================================
# Flat block
# =============================================================================

# Timed on the views' own parasitics, so that the model and the flat block
# differ by the model alone. The layout files are no prerequisites, because
# a prerequisite with a rule of the flow would rebuild the level, so the
# flat block is timed again on every call.
$(VIEWS_FLAT_TIMING): FORCE $(SDC_FUNC) flow/views_readback.tcl
	@mkdir -p $(@D)
	@for file in $(VIEWS_FLAT_DEF) $(VIEWS_SPEF); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	VIEWS_MODE=flat VIEWS_DEF=$(VIEWS_FLAT_DEF) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(SDC_FUNC) \
	  VIEWS_CELL_LIBERTY="$(LIBERTY_SLOW)" VIEWS_OUTPUT=$@.part $(VIEWS_BUDGETS) \
	  $(call layout,flow/views_readback.tcl,$(@D)/flat.log)
	mv $@.part $@

# =============================================================================
# Views in a one-instance top
# =============================================================================

views-check: $(VIEWS_FLAT_TIMING)
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/top.v $(VIEWS_WORK)/top.tsv
	python3 scripts/check_views.py abstract $(VIEWS_ARGS) --verilog $(VIEWS_WORK)/top.v \
	  $(if $(VIEWS_DIE),--die $(VIEWS_DIE),--def $(VIEWS_DIE_DEF)) $(if $(VIEWS_EDGES),--edges $(VIEWS_EDGES),--plan $(VIEWS_PLAN))
	VIEWS_MODE=top VIEWS_LEF=$(VIEWS_LEF) VIEWS_MODEL=$(VIEWS_MODEL) VIEWS_VERILOG=$(VIEWS_WORK)/top.v \
	  VIEWS_TOP=views_top VIEWS_SDC=$(SDC_FUNC) VIEWS_CELL_LIBERTY="$(LIBERTY_SLOW)" \
	  VIEWS_LATENCY=$(VIEWS_FLAT_TIMING) VIEWS_OUTPUT=$(VIEWS_WORK)/top.tsv $(VIEWS_BUDGETS) \
	  $(call layout,flow/views_readback.tcl,$(VIEWS_WORK)/top.log)
	python3 scripts/check_views.py timing $(VIEWS_ARGS) --flat $(VIEWS_FLAT_TIMING) \
	  --model $(VIEWS_WORK)/top.tsv --signoff $(VIEWS_FLAT)

# =============================================================================
# Planted faults
# =============================================================================

test-views-check: $(VIEWS_FLAT_TIMING)
	python3 tests/check_views_faults.py --lef $(VIEWS_LEF) --liberty $(VIEWS_MODEL) \
	  --flat-timing $(VIEWS_FLAT_TIMING) --work build/views_check/faults

# =============================================================================
# Levels
# =============================================================================

# The views of the repaired 1.4 base, of its revised top, of the 1 GHz
# grade and of the compact derivative, written by their hand-off targets,
# against their own sign-off runs. The base takes the constraints' own
# budgets, the grade its period and budgets.
.PHONY: arm-base-views arm-eco-views fast-views compact-views

arm-base-views: arm-base-handoff
	$(MAKE) --no-print-directory views-check VIEWS_LEVEL_BUILD=$(ARM_BASE_BUILD) VIEWS_FLAT=$(SIGNOFF_OUT)/$(ARM_BASE_DESIGN) \
	  VIEWS_BUDGETS= VIEWS_PLAN=base

fast-views: fast-handoff
	$(MAKE) --no-print-directory views-check VIEWS_LEVEL_BUILD=$(FAST_LEVEL_BUILD) VIEWS_FLAT=$(SIGNOFF_OUT)/$(FAST_LEVEL) \
	  VIEWS_BUDGETS="$(FAST_TIMING)"

arm-eco-views: arm-eco-handoff
	$(MAKE) --no-print-directory views-check VIEWS_LEVEL_BUILD=$(ARM_ECO_BUILD) VIEWS_FLAT=$(SIGNOFF_OUT)/$(ARM_ECO_DESIGN)

compact-views: compact-handoff
	$(MAKE) --no-print-directory views-check VIEWS_LEVEL_BUILD=$(COMPACT_LEVEL_BUILD) VIEWS_FLAT=$(SIGNOFF_OUT)/$(COMPACT_LEVEL) \
	  VIEWS_BUDGETS="$(COMPACT_TIMING)"
