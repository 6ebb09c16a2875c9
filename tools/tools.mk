# =============================================================================
# tools.mk    synthesis, layout and equivalence tool commands
# =============================================================================

SYNTH_TOOL   = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR_TOOL     = laypnr
EQUIV_TOOL   = eqcheck

# Installed with the machine, not by a package
TOOL_COMMANDS = $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL)

# Synthesis: $(call synthesize,netlist,reports,stages,log)
synthesize = SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) SYNTH_STAGES=$(3) \
  SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC_FUNC) SYNTH_LIBERTY="$(LIBERTY_SLOW)" SYNTH_RTL="$(RTL_FILES)" \
  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# Layout: $(call layout,script,log)
layout = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Hooks with the layout tool's own commands, sourced by the flow's scripts
export ROUTE_HOOK = tools/hooks/route.tcl

# Equivalence of a layout netlist with the RTL: $(call equivalence,netlist,folder,log)
equivalence = bash tools/equiv.sh $(1) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# Constraints that match nothing: the layout tool's "not found" warnings and
# the synthesis tool's skipped SDC lines.
unmatched_constraints = ! grep -E "^\[WARNING STA-[0-9]+\].*not found|SDC-002" $(1)
