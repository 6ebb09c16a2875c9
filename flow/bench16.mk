# =============================================================================
# bench16.mk    release 1.7 bench at a table of 16 entries
# =============================================================================

# The bench check on copies of the release 1.7 RTL (bench-16) and of the 1.4
# RTL before the repair (bench-16-before), each with the release 1.7 bench
# and with ENTRIES and the bench's table size at 16. The committed programs
# arm up to 24 chains at once, so each copy reads programs that the
# generator makes for 16 entries.
BENCH16_BUILD   = $(BUILD)/bench16
BENCH16_ENTRIES = 16
BENCH16_JOBS    = 2

.PHONY: bench-16 bench-16-before

bench-16:        BENCH16_LEVEL   = repaired
bench-16:        BENCH16_PATCHES = $(ARM_PATCHES)
bench-16-before: BENCH16_LEVEL   = before
bench-16-before: BENCH16_PATCHES = $(filter-out eco/arm/repair.patch,$(ARM_PATCHES))

bench-16 bench-16-before:
	python3 model/make_cases.py --entries $(BENCH16_ENTRIES) --out $(BENCH16_BUILD)/$(BENCH16_LEVEL)/cases
	python3 scripts/entries_copy.py --out $(BENCH16_BUILD)/$(BENCH16_LEVEL)/source --entries $(BENCH16_ENTRIES) \
	  $(addprefix --patch ,$(BENCH16_PATCHES)) --design $(ARM_DESIGN) --config $(ARM_BASE_CONFIG) \
	  --name trigger_engine_bench16_$(BENCH16_LEVEL) --programs $(BENCH16_BUILD)/$(BENCH16_LEVEL)/cases
	signoff run $(BENCH16_BUILD)/$(BENCH16_LEVEL)/source/signoff.toml --only bench -j $(BENCH16_JOBS) \
	  --out $(BENCH16_BUILD)/$(BENCH16_LEVEL)/signoff
