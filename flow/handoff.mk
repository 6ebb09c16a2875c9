# =============================================================================
# handoff.mk    abstract, timing, parasitic and constraint views
# =============================================================================

HANDOFF         = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
SDC_VIEWS       = constraints/func_views.sdc

.PHONY: handoff

# =============================================================================
# Layout
# =============================================================================

# The views come from the final DEF, netlist and GDS. A build folder that
# holds these without the final database, such as a kept copy of a signed-off
# layout, is taken as it is. Its files are then named through "./", a
# spelling that no rule of the flow matches, so make never reruns the flow
# into the copy.
HANDOFF_FILES = final.def final.v final.gds
HANDOFF_FINAL = $(addprefix $(FINAL_DIR)/,$(HANDOFF_FILES))
ifeq ($(wildcard $(RESULTS)/10_final.odb)$(words $(wildcard $(HANDOFF_FINAL))),3)
HANDOFF_FINAL = $(addprefix $(FINAL_DIR)/./,$(HANDOFF_FILES))
endif
HANDOFF_DEF     = $(word 1,$(HANDOFF_FINAL))
HANDOFF_NETLIST = $(word 2,$(HANDOFF_FINAL))
HANDOFF_GDS     = $(word 3,$(HANDOFF_FINAL))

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
                $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc

handoff: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@ls -l $^

$(HANDOFF)/$(TOP).lef: $(HANDOFF_DEF) flow/handoff.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=abstract HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LIBERTY= HANDOFF_OUTPUT=$@ \
	  $(call layout,flow/handoff.tcl,$(LOGS)/handoff_abstract.log)
	@test -s $@

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_DEF) $$(HANDOFF_LIBERTY_$$*) $(SDC_VIEWS) $(SDC_FUNC) \
                                                  flow/handoff.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=timing HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" HANDOFF_SDC=$(SDC_VIEWS) \
	  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$*.spef HANDOFF_OUTPUT=$(HANDOFF)/$(TOP)_$*.lib \
	  $(call layout,flow/handoff.tcl,$(LOGS)/handoff_$*.log)
	@test -s $(HANDOFF)/$(TOP)_$*.lib && test -s $(HANDOFF)/$(TOP)_$*.spef

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_DEF) $(HANDOFF)/$(TOP)_SS.spef constraints/%.sdc flow/handoff.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=constraints HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LIBERTY="$(LIBERTY_SLOW)" \
	  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_SS.spef HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUTPUT=$@ \
	  $(call layout,flow/handoff.tcl,$(LOGS)/handoff_$*.log)
	@test -s $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@
