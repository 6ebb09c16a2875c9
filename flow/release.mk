# =============================================================================
# release.mk    every level to GDS, its sign-off and own checks
# =============================================================================

# RELEASE=1 holds both runs to the release bars, where nothing may be open.
# RECORD=1 writes their figures to runs/signoff.csv, after a change that
# moves them.
RELEASE     ?= 0
RECORD      ?= 0

# The release bars compare the figures with the record, so a release run
# cannot write it: record first, in a run of its own.
ifeq ($(RELEASE)$(RECORD),11)
$(error RELEASE=1 and RECORD=1 need two runs: record first, then release)
endif
# Two sign-off runs share the machine's cores.
RELEASE_SIGNOFF_THREADS ?= 7
SIGNOFF_RUN  = -j $(SIGNOFF_THREADS) $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

# LEVELS chooses the levels whose sign-off runs. Their layouts need those
# that they start from, which make builds in any case.
ALL_LEVELS    = base eco walker-base walker-eco spare-base spare-eco put-base put-eco arm-base arm-eco fast compact
LEVELS       ?= $(ALL_LEVELS)
ifneq ($(filter-out $(ALL_LEVELS),$(LEVELS)),)
$(error LEVELS may hold only $(ALL_LEVELS))
endif
RELEASE_STEPS = $(addsuffix -layout,$(LEVELS)) $(addsuffix -signoff,$(LEVELS)) $(addsuffix -checks,$(LEVELS))
RELEASE_LOGS  = $(SIGNOFF_OUT)/release

.PHONY: signoff $(foreach level,$(ALL_LEVELS),$(level)-layout $(level)-signoff $(level)-checks)

# =============================================================================
# Kept layouts
# =============================================================================

# A kept layout, such as a copy of a signed-off one, is taken as it is. Its
# final files are then named through "./", a spelling that no rule of the
# flow matches, so make never reruns the flow into the copy, and a missing
# file stops the step. KEPT=1 takes both levels so; without it a level is
# kept when its folder holds the final files but not the final database.
KEPT       ?= 0
FINAL_FILES = final.def final.v final.gds

# $(call layout_folder,final folder,final database)
layout_folder = $(if $(or $(filter 1,$(KEPT)),$(and $(if $(wildcard $(2)),,1), \
  $(filter 3,$(words $(wildcard $(addprefix $(1)/,$(FINAL_FILES))))))),$(1)/.,$(1))

BASE_LAYOUT        = $(call layout_folder,$(FINAL_DIR),$(RESULTS)/10_final.odb)
ECO_LAYOUT         = $(call layout_folder,$(ECO_FINAL),$(ECO_RESULTS)/eco_5_final.odb)
WALKER_BASE_LAYOUT = $(call layout_folder,$(WALKER_BASE_BUILD)/final,$(WALKER_BASE_BUILD)/results/eco_5_final.odb)
WALKER_ECO_LAYOUT  = $(call layout_folder,$(WALKER_ECO_BUILD)/final,$(WALKER_ECO_BUILD)/results/eco_5_final.odb)
SPARE_BASE_LAYOUT  = $(call layout_folder,$(SPARE_BASE_BUILD)/final,$(SPARE_BASE_BUILD)/results/spare_3_final.odb)
SPARE_ECO_LAYOUT   = $(call layout_folder,$(SPARE_ECO_BUILD)/final,$(SPARE_ECO_BUILD)/results/spare_3_final.odb)
PUT_BASE_LAYOUT    = $(call layout_folder,$(PUT_BASE_BUILD)/final,$(PUT_BASE_BUILD)/results/spare_3_final.odb)
PUT_ECO_LAYOUT     = $(call layout_folder,$(PUT_ECO_BUILD)/final,$(PUT_ECO_BUILD)/results/eco_5_final.odb)
ARM_BASE_LAYOUT    = $(call layout_folder,$(ARM_BASE_BUILD)/final,$(ARM_BASE_BUILD)/results/spare_3_final.odb)
ARM_ECO_LAYOUT     = $(call layout_folder,$(ARM_ECO_BUILD)/final,$(ARM_ECO_BUILD)/results/eco_5_final.odb)
FAST_LAYOUT        = $(call layout_folder,$(FAST_LEVEL_BUILD)/final,$(FAST_LEVEL_BUILD)/results/spare_3_final.odb)
COMPACT_LAYOUT     = $(call layout_folder,$(COMPACT_LEVEL_BUILD)/final,$(COMPACT_LEVEL_BUILD)/results/spare_3_final.odb)

# =============================================================================
# Steps
# =============================================================================

base-layout: $(addprefix $(BASE_LAYOUT)/,$(FINAL_FILES))

eco-layout: $(addprefix $(ECO_LAYOUT)/,$(FINAL_FILES))

walker-base-layout: $(addprefix $(WALKER_BASE_LAYOUT)/,$(FINAL_FILES))

walker-eco-layout: $(addprefix $(WALKER_ECO_LAYOUT)/,$(FINAL_FILES))

# A spare level's stage also writes its final database and its report of
# spares, changes and reach.
spare-base-layout: $(addprefix $(SPARE_BASE_LAYOUT)/,$(FINAL_FILES)) \
                   $(if $(findstring /.,$(SPARE_BASE_LAYOUT)),,$(SPARE_BASE_BUILD)/results/spare_3_final.odb $(SPARE_BASE_BUILD)/reports/spare.rpt)

spare-eco-layout: $(addprefix $(SPARE_ECO_LAYOUT)/,$(FINAL_FILES)) \
                  $(if $(findstring /.,$(SPARE_ECO_LAYOUT)),,$(SPARE_ECO_BUILD)/results/spare_3_final.odb $(SPARE_ECO_BUILD)/reports/spare.rpt)

put-base-layout: $(addprefix $(PUT_BASE_LAYOUT)/,$(FINAL_FILES)) \
                 $(if $(findstring /.,$(PUT_BASE_LAYOUT)),,$(PUT_BASE_BUILD)/results/spare_3_final.odb $(PUT_BASE_BUILD)/reports/spare.rpt)

put-eco-layout: $(addprefix $(PUT_ECO_LAYOUT)/,$(FINAL_FILES))

arm-base-layout: $(addprefix $(ARM_BASE_LAYOUT)/,$(FINAL_FILES)) \
                 $(if $(findstring /.,$(ARM_BASE_LAYOUT)),,$(ARM_BASE_BUILD)/results/spare_3_final.odb $(ARM_BASE_BUILD)/reports/spare.rpt)

arm-eco-layout: $(addprefix $(ARM_ECO_LAYOUT)/,$(FINAL_FILES))

fast-layout: $(addprefix $(FAST_LAYOUT)/,$(FINAL_FILES)) \
             $(if $(findstring /.,$(FAST_LAYOUT)),,$(FAST_LEVEL_BUILD)/results/spare_3_final.odb $(FAST_LEVEL_BUILD)/reports/spare.rpt)

compact-layout: $(addprefix $(COMPACT_LAYOUT)/,$(FINAL_FILES)) \
                $(if $(findstring /.,$(COMPACT_LAYOUT)),,$(COMPACT_LEVEL_BUILD)/results/spare_3_final.odb $(COMPACT_LEVEL_BUILD)/reports/spare.rpt)

# The command's lines hold no sub-make, so make -n does not start them. An
# open verdict exits 0, so each step also reads the verdict: only SIGNOFF
# PASS passes, and a missing or unread report fails.
verdict_pass = python3 -c "import json, sys; sys.exit(json.load(open('$(1)/report.json'))['verdict'] != 'PASS')" \
  || { echo "the verdict in $(1) is not SIGNOFF PASS"; exit 1; }

base-signoff: $(BASE_LAYOUT)/final.def $(BASE_LAYOUT)/final.gds
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(DESIGN))

eco-signoff: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(BASE_LAYOUT)/final.def
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(ECO_CONFIG) -D base=$(BUILD) -D build=$(ECO_BUILD) $(SIGNOFF_RUN) \
	  --out $(SIGNOFF_OUT)/$(ECO_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(ECO_DESIGN))

# The ECO levels of release 1.1 start from the routed 1.0 levels and name
# the patched RTL, whose source copy and netlist they need.
walker-base-signoff: $(WALKER_BASE_LAYOUT)/final.def $(WALKER_BASE_LAYOUT)/final.gds $(BASE_LAYOUT)/final.def \
                     $(WALKER_SOURCE)/.patched $(WALKER_SYNTH)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(WALKER_BASE_CONFIG) -D base=$(BUILD) -D walker=$(WALKER_BUILD) -D build=$(WALKER_BASE_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(WALKER_BASE_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(WALKER_BASE_DESIGN))

walker-eco-signoff: $(WALKER_ECO_LAYOUT)/final.def $(WALKER_ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.def \
                    $(WALKER_SOURCE)/.patched $(WALKER_SYNTH)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(WALKER_ECO_CONFIG) -D start=$(ECO_BUILD) -D walker=$(WALKER_BUILD) -D build=$(WALKER_ECO_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(WALKER_ECO_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(WALKER_ECO_DESIGN))

# The spare levels of release 1.2 start from the routed 1.1 levels and name
# the 1.1 RTL, whose netlists they need.
spare-base-signoff: $(SPARE_BASE_LAYOUT)/final.def $(SPARE_BASE_LAYOUT)/final.gds $(WALKER_BASE_LAYOUT)/final.def \
                    $(WALKER_BASE_LAYOUT)/final.v $(WALKER_SOURCE)/.patched
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SPARE_BASE_CONFIG) -D start=$(WALKER_BASE_BUILD) -D walker=$(WALKER_BUILD) -D build=$(SPARE_BASE_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(SPARE_BASE_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(SPARE_BASE_DESIGN))

spare-eco-signoff: $(SPARE_ECO_LAYOUT)/final.def $(SPARE_ECO_LAYOUT)/final.gds $(WALKER_ECO_LAYOUT)/final.def \
                   $(WALKER_ECO_LAYOUT)/final.v $(WALKER_SOURCE)/.patched
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SPARE_ECO_CONFIG) -D start=$(WALKER_ECO_BUILD) -D walker=$(WALKER_BUILD) -D build=$(SPARE_ECO_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(SPARE_ECO_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(SPARE_ECO_DESIGN))

# The levels of release 1.3 name the 1.2 RTL, whose source copy and
# netlist they need. The base's pins and outline are frozen against the 1.2
# base, and the revised top against the base.
put-base-signoff: $(PUT_BASE_LAYOUT)/final.def $(PUT_BASE_LAYOUT)/final.gds $(SPARE_BASE_LAYOUT)/final.def \
                  $(PUT_SOURCE)/.patched $(PUT_SYNTH)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(PUT_BASE_CONFIG) -D start=$(SPARE_BASE_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_BASE_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(PUT_BASE_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(PUT_BASE_DESIGN))

put-eco-signoff: $(PUT_ECO_LAYOUT)/final.def $(PUT_ECO_LAYOUT)/final.gds $(PUT_BASE_LAYOUT)/final.def \
                 $(PUT_SOURCE)/.patched $(PUT_SYNTH)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(PUT_ECO_CONFIG) -D base=$(PUT_BASE_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_ECO_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(PUT_ECO_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(PUT_ECO_DESIGN))

# The levels of release 1.4 name the 1.4 RTL. The base's pins and outline
# are frozen against the 1.3 base, and the revised top against the base.
arm-base-signoff: $(ARM_BASE_LAYOUT)/final.def $(ARM_BASE_LAYOUT)/final.gds $(PUT_BASE_LAYOUT)/final.def \
                  $(ARM_SOURCE)/.patched $(ARM_SYNTH)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(ARM_BASE_CONFIG) -D start=$(PUT_BASE_BUILD) -D arm=$(ARM_BUILD) -D build=$(ARM_BASE_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(ARM_BASE_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(ARM_BASE_DESIGN))

arm-eco-signoff: $(ARM_ECO_LAYOUT)/final.def $(ARM_ECO_LAYOUT)/final.gds $(ARM_BASE_LAYOUT)/final.def \
                 $(ARM_SOURCE)/.patched $(ARM_SYNTH)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(ARM_ECO_CONFIG) -D base=$(ARM_BASE_BUILD) -D arm=$(ARM_BUILD) -D build=$(ARM_ECO_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(ARM_ECO_DESIGN)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(ARM_ECO_DESIGN))

# The 1 GHz grade names its own RTL. Its outline, pins and pin order are
# frozen against the 1.4 revised top, whose slot it takes.
fast-signoff: $(FAST_LAYOUT)/final.def $(FAST_LAYOUT)/final.gds $(ARM_ECO_LAYOUT)/final.def \
              $(FAST_SOURCE)/.patched $(FAST_SYNTH)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(FAST_CONFIG) -D slot=$(ARM_ECO_BUILD) -D fast=$(FAST_BUILD) -D build=$(FAST_LEVEL_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(FAST_LEVEL)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(FAST_LEVEL))

# The compact derivative names the 1.4 RTL and its own netlist. Its pin
# order is frozen against the 1.4 revised top.
compact-signoff: $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/final.gds $(ARM_ECO_LAYOUT)/final.def \
                 $(ARM_SOURCE)/.patched $(COMPACT_SYNTH)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(COMPACT_CONFIG) -D slot=$(ARM_ECO_BUILD) -D flow=$(COMPACT_FLOW_BUILD) -D build=$(COMPACT_LEVEL_BUILD) \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(COMPACT_LEVEL)
	@$(call verdict_pass,$(SIGNOFF_OUT)/$(COMPACT_LEVEL))

# Each level's checks write into its own build folder. The RTL's reset check
# runs with the base.
# $(call level_checks,final folder,checks folder,pin level)
level_checks = CHECKS=$(2) FINAL_DEF=$(1)/final.def FINAL_NETLIST=$(1)/final.v SCAN_NETLIST=$(1)/final.v \
  CHECK_DEF=$(1)/final.def CHECK_LEVEL=$(3)

base-checks:
	$(MAKE) --no-print-directory -k checks check-floorplan $(call level_checks,$(BASE_LAYOUT),$(BUILD)/checks,base)

eco-checks:
	$(MAKE) --no-print-directory -k layout-checks check-floorplan \
	  $(call level_checks,$(ECO_LAYOUT),$(ECO_BUILD)/checks,eco)

# The base with the ECO also runs the reset check on the patched RTL.
walker-base-checks: $(WALKER_SOURCE)/.patched
	$(MAKE) --no-print-directory -k checks check-floorplan RESET_RTL_FILES="$(WALKER_RTL)" \
	  $(call level_checks,$(WALKER_BASE_LAYOUT),$(WALKER_BASE_BUILD)/checks,base)

walker-eco-checks:
	$(MAKE) --no-print-directory -k layout-checks check-floorplan \
	  $(call level_checks,$(WALKER_ECO_LAYOUT),$(WALKER_ECO_BUILD)/checks,eco)

spare-base-checks: $(WALKER_SOURCE)/.patched
	$(MAKE) --no-print-directory -k checks check-floorplan RESET_RTL_FILES="$(WALKER_RTL)" \
	  $(call level_checks,$(SPARE_BASE_LAYOUT),$(SPARE_BASE_BUILD)/checks,base)

spare-eco-checks:
	$(MAKE) --no-print-directory -k layout-checks check-floorplan \
	  $(call level_checks,$(SPARE_ECO_LAYOUT),$(SPARE_ECO_BUILD)/checks,eco)

# The put levels are also compared with the 1.2 floorplan, and the base's
# comparison must fail on faults planted in its own layout.
put-base-checks: $(PUT_SOURCE)/.patched
	$(MAKE) --no-print-directory -k checks check-floorplan compare-floorplan test-compare-floorplan \
	  RESET_RTL_FILES="$(PUT_RTL)" COMPARE_REFERENCE=$(SPARE_BASE_LAYOUT)/final.def \
	  $(call level_checks,$(PUT_BASE_LAYOUT),$(PUT_BASE_BUILD)/checks,base)

put-eco-checks:
	$(MAKE) --no-print-directory -k layout-checks check-floorplan compare-floorplan \
	  COMPARE_REFERENCE=$(SPARE_ECO_LAYOUT)/final.def \
	  $(call level_checks,$(PUT_ECO_LAYOUT),$(PUT_ECO_BUILD)/checks,eco)

# The arm levels are compared with the 1.3 floorplan, which is the 1.2 one.
# Their floorplan check reads the 1.4 base's own floorplan, because a
# release of the arm levels alone builds no 1.0 base. Each level's hand-off
# views are read back in a top.
arm-base-checks: $(ARM_SOURCE)/.patched $(ARM_FLOW_BUILD)/results/2_floorplan.def
	$(MAKE) --no-print-directory -k checks check-floorplan compare-floorplan test-compare-floorplan \
	  RESET_RTL_FILES="$(ARM_RTL)" COMPARE_REFERENCE=$(PUT_BASE_LAYOUT)/final.def \
	  FLOORPLAN_DEF=$(ARM_FLOW_BUILD)/results/2_floorplan.def \
	  $(call level_checks,$(ARM_BASE_LAYOUT),$(ARM_BASE_BUILD)/checks,arm)
	$(MAKE) --no-print-directory arm-base-views

arm-eco-checks: $(ARM_FLOW_BUILD)/results/2_floorplan.def
	$(MAKE) --no-print-directory -k layout-checks check-floorplan compare-floorplan \
	  COMPARE_REFERENCE=$(PUT_ECO_LAYOUT)/final.def FLOORPLAN_DEF=$(ARM_FLOW_BUILD)/results/2_floorplan.def \
	  $(call level_checks,$(ARM_ECO_LAYOUT),$(ARM_ECO_BUILD)/checks,arm_eco)
	$(MAKE) --no-print-directory arm-eco-views

# The grade is compared with the 1.4 revised top's floorplan. Its launch
# pins stand where the revised top's do. No check here depends on the core
# clock's period, and the grade's timing settings must not reach the
# sub-make, whose prerequisites rebuild the 1.4 base's flow.
fast-checks: $(FAST_SOURCE)/.patched $(FAST_FLOW_BUILD)/results/2_floorplan.def
	$(MAKE) --no-print-directory -k checks check-floorplan compare-floorplan \
	  RESET_RTL_FILES="$(FAST_RTL)" COMPARE_REFERENCE=$(ARM_ECO_LAYOUT)/final.def \
	  FLOORPLAN_DEF=$(FAST_FLOW_BUILD)/results/2_floorplan.def \
	  $(call level_checks,$(FAST_LAYOUT),$(FAST_LEVEL_BUILD)/checks,arm_eco)
	$(MAKE) --no-print-directory fast-views

# The compact derivative is held to its own floorplan and slot, and compared
# with the revised top: west pins in the same places, the other pins on the
# same edges in the same order. Its hand-off views are read back in a top.
compact-checks: $(ARM_SOURCE)/.patched $(COMPACT_FLOW_BUILD)/results/2_floorplan.def
	$(MAKE) --no-print-directory -k checks check-floorplan compare-floorplan test-compare-floorplan \
	  RESET_RTL_FILES="$(ARM_RTL)" COMPARE_REFERENCE=$(ARM_ECO_LAYOUT)/final.def COMPARE_OPTIONS="--new-outline --fixed-edges west" \
	  FLOORPLAN_DEF=$(COMPACT_FLOW_BUILD)/results/2_floorplan.def \
	  $(call level_checks,$(COMPACT_LAYOUT),$(COMPACT_LEVEL_BUILD)/checks,compact)
	$(MAKE) --no-print-directory compact-views

# =============================================================================
# Release
# =============================================================================

# The layouts come first, in one make, two stages at a time. The sign-off
# runs then go two at a time, which stays within the memory, and the checks
# after them. Every step runs, so that one failure hides no other, and each
# step's log and exit status stay in the release folder. A dry run only
# prints the steps' commands.
RELEASE_JOBS    ?= 2
RELEASE_LAYOUTS  = $(filter %-layout,$(RELEASE_STEPS))
RELEASE_SIGNOFFS = $(filter %-signoff,$(RELEASE_STEPS))
RELEASE_CHECKS   = $(filter %-checks,$(RELEASE_STEPS))

.PHONY: release-layouts $(addprefix release-,$(RELEASE_SIGNOFFS) $(RELEASE_CHECKS))

release-layouts:
	@{ $(MAKE) --no-print-directory -j$(RELEASE_JOBS) $(RELEASE_LAYOUTS); echo $$? > $(RELEASE_LOGS)/layouts.status; } \
	  > $(RELEASE_LOGS)/layouts.log 2>&1; tail -5 $(RELEASE_LOGS)/layouts.log
	@for step in $(RELEASE_LAYOUTS); do cp $(RELEASE_LOGS)/layouts.status $(RELEASE_LOGS)/$$step.status; \
	  cp $(RELEASE_LOGS)/layouts.log $(RELEASE_LOGS)/$$step.log; done

$(addprefix release-,$(RELEASE_SIGNOFFS) $(RELEASE_CHECKS)): release-%:
	@{ $(MAKE) --no-print-directory $*; echo $$? > $(RELEASE_LOGS)/$*.status; } > $(RELEASE_LOGS)/$*.log 2>&1; \
	  echo "=== $* exit $$(cat $(RELEASE_LOGS)/$*.status)"; grep '^SIGNOFF ' $(RELEASE_LOGS)/$*.log | tail -1 || true

ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
signoff:
	@for step in $(RELEASE_STEPS); do echo "=== $$step"; $(MAKE) --no-print-directory $$step; done
else
signoff:
	@rm -rf $(RELEASE_LOGS) && mkdir -p $(RELEASE_LOGS)
	@echo "=== layouts"; $(MAKE) --no-print-directory release-layouts
	@echo "=== sign-off"; $(MAKE) --no-print-directory -j$(RELEASE_JOBS) $(addprefix release-,$(RELEASE_SIGNOFFS)) \
	  SIGNOFF_THREADS=$(RELEASE_SIGNOFF_THREADS)
	@echo "=== checks"; $(MAKE) --no-print-directory -j$(RELEASE_JOBS) $(addprefix release-,$(RELEASE_CHECKS))
	@for step in $(RELEASE_STEPS); do \
	  verdict=FAIL; test "$$(cat $(RELEASE_LOGS)/$$step.status 2>/dev/null)" = 0 && verdict=PASS; \
	  printf '%-20s %s  %s\n' $$step $$verdict "$$(grep '^SIGNOFF ' $(RELEASE_LOGS)/$$step.log 2>/dev/null | tail -1)"; \
	done > $(RELEASE_LOGS)/summary.txt
	@echo "=== summary$(if $(filter 1,$(RELEASE)), (release))"; cat $(RELEASE_LOGS)/summary.txt
	@passed=$$(grep -c '^\S* *PASS' $(RELEASE_LOGS)/summary.txt); \
	failed=$$(grep -c '^\S* *FAIL' $(RELEASE_LOGS)/summary.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endif
