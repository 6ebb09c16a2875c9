# =============================================================================
# checks.mk    project checks of the scan chains and the final layout
# =============================================================================

CHECKS        ?= $(BUILD)/checks
SCAN_NETLIST  ?= $(RESULTS)/3_global.v
FINAL_DEF     ?= $(BUILD)/final/final.def
FINAL_NETLIST ?= $(BUILD)/final/final.v
OPENROAD      ?= openroad

CHECK_THREADS = 2

.PHONY: checks layout-checks test-checks check-vt-mix check-clock-tree test-vt-mix test-clock-tree

# =============================================================================
# Cell models
# =============================================================================

CELL_LIBERTY_TT = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_*.lib*)
CELL_LEF_ALL    = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
CELL_MODELS     = $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS    = tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --liberty $(CELL_LIBERTY_TT) --lef $(CELL_LEF_ALL) --output $@

# =============================================================================
# Scan chains
# =============================================================================

# $(call trace_chains,netlist,folder)
trace_chains = python3 scripts/scan_chains.py --netlist $(1) --liberty $(CELL_LIBERTY_TT) \
  --macro-model $(MACRO_MODELS) --clock 0-14 clk --clock 15 ring_clk \
  --plusargs $(2)/chains.f --order $(2)/order.txt > $(2)/chains.rpt

$(CHECKS)/scan/chains.f: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(call trace_chains,$(SCAN_NETLIST),$(@D)) || { cat $(@D)/chains.rpt; exit 1; }
	@cat $(@D)/chains.rpt

# =============================================================================
# Vt mix
# =============================================================================

check-vt-mix: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/vt_mix.py $(FINAL_DEF) --lef $(LEF_FILES) --max-share $(SLVT_MAX_SHARE) \
	  > $(CHECKS)/vt_mix.rpt || { cat $(CHECKS)/vt_mix.rpt; exit 1; }
	@cat $(CHECKS)/vt_mix.rpt

# =============================================================================
# Clock tree
# =============================================================================

# Sign-off holds register clock pins to 60 ps at the typical corner on ASAP7.
# The project holds every pin of the tree to the same figure.
CLOCK_CORNERS    = SS TT FF
CLOCK_TYPICAL    = TT
CLOCK_SLEW_TT_PS = 60
CLOCK_SPEF      ?= $(CHECKS)/clock_tree/final.spef
CLOCK_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules

# Every flavour at one corner, cells ahead of the macros.
CLOCK_FLAVOURS ?= LVT SLVT
LIB_FAMILIES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
               SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
corner_liberty = $(foreach flavour,$(CLOCK_FLAVOURS),$(foreach family,$(LIB_FAMILIES), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour)_$(1),$(family)))) $(LIB_MACROS)

# $(call clock_tree,def,parasitics option,mode options,corners,folder)
clock_tree = python3 scripts/clock_tree.py --def $(1) --lef $(LEF_FILES) $(3) $(2) \
  $(foreach corner,$(4),--liberty $(corner) $(call corner_liberty,$(corner))) \
  --typical $(CLOCK_TYPICAL) --typical-limit-ps $(CLOCK_SLEW_TT_PS) --openroad $(OPENROAD) \
  --jobs $(CHECK_THREADS) --work $(5) --report $(5)/report.txt > $(5)/clock_tree.log

$(CHECKS)/clock_tree/final.spef: $(FINAL_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	EXTRACT_LEF="$(LEF_FILES)" EXTRACT_DEF=$(FINAL_DEF) EXTRACT_RULES=$(CLOCK_RULES) EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/extract_parasitics.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

# A SPEF path that holds {corner} names one file a corner, written elsewhere.
check-clock-tree: $(FINAL_DEF) $(if $(findstring {corner},$(CLOCK_SPEF)),,$(CLOCK_SPEF))
	@mkdir -p $(CHECKS)/clock_tree
	$(call clock_tree,$(FINAL_DEF),--spef $(CLOCK_SPEF),--mode func $(SDC_FUNC) --mode shift $(SDC_SHIFT), \
	  $(CLOCK_CORNERS),$(CHECKS)/clock_tree) || { cat $(CHECKS)/clock_tree/clock_tree.log; exit 1; }
	@cat $(CHECKS)/clock_tree/clock_tree.log

# =============================================================================
# Checks on bad inputs
# =============================================================================

# Each check must fail on its own bad input, with the expected message. The
# clock tree test needs a layout with a tree, and estimates its wires.
CLOCK_TEST_DEF ?= $(RESULTS)/7_cts.def

test-vt-mix:
	@mkdir -p $(CHECKS)/test
	! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.def --lef $(LEF_FILES) $(CELL_LEF_ALL) \
	  --max-share $(SLVT_MAX_SHARE) > $(CHECKS)/test/vt_mix.rpt
	grep -q '^VT MIX FAIL: SLVT is 42.86% of cells' $(CHECKS)/test/vt_mix.rpt
	@cat $(CHECKS)/test/vt_mix.rpt

test-clock-tree: $(CLOCK_TEST_DEF)
	@mkdir -p $(CHECKS)/test/clock_tree
	! $(call clock_tree,$(CLOCK_TEST_DEF),--estimate $(PLATFORM_DIR)/setRC.tcl, \
	  --mode tight tests/cases/clock_slew_tight.sdc,$(CLOCK_TYPICAL),$(CHECKS)/test/clock_tree)
	grep -q '^FAIL tight TT: .* over the constraints limit of 5.0 ps' $(CHECKS)/test/clock_tree/clock_tree.log
	grep -q '^CLOCK TREE FAIL' $(CHECKS)/test/clock_tree/clock_tree.log
	@cat $(CHECKS)/test/clock_tree/clock_tree.log

checks: check-vt-mix check-clock-tree
layout-checks: check-vt-mix check-clock-tree
test-checks: test-vt-mix test-clock-tree
