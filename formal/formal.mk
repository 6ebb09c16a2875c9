# =============================================================================
# formal.mk    miter proofs of the mutant survivors
# =============================================================================

FORMAL        = build/formal
FORMAL_SOURCE = $(FORMAL)/src
FORMAL_RTL    = rtl/trigger_entry.sv rtl/trigger_table.sv rtl/fire_picker.sv rtl/chain_walker.sv
FORMAL_FILES  = formal/survivors.sby formal/trigger_group.sv formal/entry_view.sv formal/stage_invariant.sv
FORMAL_JOBS   = 4

.PHONY: survivor-proof survivor-proof-fails

# =============================================================================
# Patched copies of the RTL
# =============================================================================

$(FORMAL_SOURCE)/patched: $(FORMAL_RTL) formal/fields_enable.patch formal/mutants.patch
	rm -rf $(FORMAL_SOURCE)
	mkdir -p $(FORMAL_SOURCE)
	cp $(FORMAL_RTL) $(FORMAL_SOURCE)/
	patch -s -p1 -d $(FORMAL_SOURCE) < formal/fields_enable.patch
	patch -s -p1 -d $(FORMAL_SOURCE) < formal/mutants.patch
	touch $@

# =============================================================================
# Proofs
# =============================================================================

# sby exits non-zero unless every task ends as it expects: PASS for the
# survivors, FAIL for the two observable mutants.
survivor-proof: $(FORMAL_SOURCE)/patched $(FORMAL_FILES)
	sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/survivors formal/survivors.sby survivor_2 survivor_105

survivor-proof-fails: $(FORMAL_SOURCE)/patched $(FORMAL_FILES)
	sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/survivors formal/survivors.sby select_bit_0_low entry_0_fired_at_read
