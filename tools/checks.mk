# =============================================================================
# checks.mk    simulator runs of the scan and reset checks
# =============================================================================

# Poppy simulates in four states. Netlists run with zero delay, because the
# checks judge function and X, not timing.
SIMULATE = poppy sim -nospecify --threads $(CHECK_THREADS) --timescale 1ns/1ps

.PHONY: check-scan-shift check-reset-x check-reset-x-rtl check-reset-x-netlist test-scan-shift test-reset-x

# $(call simulate,top,files,log,pass line)
simulate = $(SIMULATE) $(2) --top $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }; \
  grep -q '^$(4)$$' $(3) || { tail -30 $(3); echo "no '$(4)' in $(3)"; exit 1; }

# =============================================================================
# Scan shift
# =============================================================================

check-scan-shift: $(CELL_MODELS) $(CHECKS)/scan/chains.f
	$(call simulate,scan_shift_tb,-v $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	  -f $(CHECKS)/scan/chains.f,$(CHECKS)/scan/shift.log,SCAN SHIFT PASS)
	@grep -E '^chain |PASS' $(CHECKS)/scan/shift.log

# =============================================================================
# Control outputs after reset
# =============================================================================

check-reset-x: check-reset-x-rtl check-reset-x-netlist

# A patched level names its own RTL here, and leaves RTL_FILES, which the
# base's synthesis reads, as it is.
RESET_RTL_FILES ?= $(RTL_FILES)

check-reset-x-rtl: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset
	$(call simulate,reset_x_tb,-v $(CELL_MODELS) $(MACRO_MODELS) $(RESET_RTL_FILES) tb/reset_x_tb.sv, \
	  $(CHECKS)/reset/rtl.log,RESET X PASS)
	@grep -E 'samples|final|PASS' $(CHECKS)/reset/rtl.log

check-reset-x-netlist: $(CELL_MODELS) $(FINAL_NETLIST)
	@mkdir -p $(CHECKS)/reset
	$(call simulate,reset_x_tb,-v $(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) tb/reset_x_tb.sv, \
	  $(CHECKS)/reset/netlist.log,RESET X PASS)
	@grep -E 'samples|final|PASS' $(CHECKS)/reset/netlist.log

# =============================================================================
# Checks on bad inputs
# =============================================================================

# The gated chain traces cleanly and must fail in simulation; the empty chain
# must fail in the trace.
TEST = $(CHECKS)/test

test-scan-shift: $(CELL_MODELS)
	@mkdir -p $(TEST)/scan_gated_chain $(TEST)/scan_empty_chain
	$(call trace_chains,tests/cases/scan_gated_chain.v,$(TEST)/scan_gated_chain)
	! $(SIMULATE) -v $(CELL_MODELS) tests/cases/scan_gated_chain.v tb/scan_shift_tb.sv \
	  -f $(TEST)/scan_gated_chain/chains.f --top scan_shift_tb > $(TEST)/scan_gated_chain/shift.log 2>&1
	grep -q '^chain  6  length     2  invert 0  compared    35  errors    35$$' $(TEST)/scan_gated_chain/shift.log
	grep -q 'SCAN SHIFT FAIL: 1 chains do not shift their pattern' $(TEST)/scan_gated_chain/shift.log
	! $(call trace_chains,tests/cases/scan_empty_chain.v,$(TEST)/scan_empty_chain)
	grep -q '^FAIL chain 11: the chain is empty$$' $(TEST)/scan_empty_chain/chains.rpt

test-reset-x: $(CELL_MODELS)
	@mkdir -p $(TEST)/reset_x
	! $(SIMULATE) tests/cases/reset_x_unreset.sv tb/reset_x_tb.sv --top reset_x_tb \
	  > $(TEST)/reset_x/sim.log 2>&1
	grep -q 'cmd_ready  samples   400  unknown   400' $(TEST)/reset_x/sim.log
	grep -q 'RESET X FAIL: 1 control outputs unknown after reset' $(TEST)/reset_x/sim.log

checks: check-scan-shift check-reset-x
layout-checks: check-scan-shift check-reset-x-netlist
test-checks: test-scan-shift test-reset-x
