# =============================================================================
# arm.mk    second walker read of release 1.4
# =============================================================================

# The 1.2 sources stay as they are. The 1.4 RTL and bench are a copy with the
# walker, put-field and second-read patches applied.
ARM_BUILD   ?= build/arm
ARM_SOURCE   = build/arm/source
ARM_PATCHES  = $(PUT_PATCHES) eco/arm/rtl.patch $(wildcard eco/arm/tb.patch)
ARM_DESIGN   = eco/arm/design.json
ARM_RTL      = $(addprefix $(ARM_SOURCE)/,$(RTL_FILES))
ARM_BENCH    = $(ARM_SOURCE)/tb/trigger_engine_tb.sv
ARM_SYNTH    = $(ARM_BUILD)/synth/synth.v

.PHONY: arm-source arm-synth

arm-source: $(ARM_SOURCE)/.patched
arm-synth:  $(ARM_SYNTH)

# =============================================================================
# Patched sources
# =============================================================================

INPUTS_arm_source   = $(RTL_FILES) tb/trigger_engine_tb.sv $(ARM_PATCHES)
SETTINGS_arm_source =

$(ARM_SOURCE)/.patched: $(STAMPS)/arm_source.inputs
	rm -rf $(ARM_SOURCE) && mkdir -p $(ARM_SOURCE)/rtl $(ARM_SOURCE)/tb
	cp $(RTL_FILES) $(ARM_SOURCE)/rtl/
	cp tb/trigger_engine_tb.sv $(ARM_SOURCE)/tb/
	for patch in $(ARM_PATCHES); do patch -p1 --fuzz=0 -d $(ARM_SOURCE) < $$patch || exit 1; done
	touch $@

$(ARM_RTL) $(ARM_BENCH): $(ARM_SOURCE)/.patched

# =============================================================================
# Synthesis
# =============================================================================

# The same script and settings as the base, on the patched RTL
INPUTS_arm_synth   = $(ARM_SOURCE)/.patched $(ARM_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW)
SETTINGS_arm_synth = $(TOP) $(THREADS)

$(ARM_SYNTH): private RTL_FILES := $(ARM_RTL)
$(ARM_SYNTH): $(STAMPS)/arm_synth.inputs
	@mkdir -p $(ARM_BUILD)/synth/reports $(ARM_BUILD)/logs
	$(call synthesize,$@,$(ARM_BUILD)/synth/reports,$(ARM_BUILD)/synth/stages,$(ARM_BUILD)/logs/1_synth.log)
	python3 scripts/vt_mix.py $@ --max-share $(SLVT_MAX_SHARE) > $(ARM_BUILD)/synth/reports/vt_mix.rpt; \
	  status=$$?; cat $(ARM_BUILD)/synth/reports/vt_mix.rpt; exit $$status
