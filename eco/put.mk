# =============================================================================
# put.mk    put-field hold of releases 1.2 and 1.3
# =============================================================================

# The 1.0 and 1.1 sources stay as they are. The 1.2 RTL and bench are a copy
# with the walker patches and then the put-field hold patches applied.
PUT_BUILD   ?= build/put
PUT_SOURCE   = build/put/source
PUT_PATCHES  = $(WALKER_PATCHES) eco/put/rtl.patch eco/put/tb.patch eco/put/tb_bounds.patch
PUT_DESIGN   = eco/put/design.json
PUT_RTL      = $(addprefix $(PUT_SOURCE)/,$(RTL_FILES))
PUT_BENCH    = $(PUT_SOURCE)/tb/trigger_engine_tb.sv
PUT_SYNTH    = $(PUT_BUILD)/synth/synth.v

.PHONY: put-source put-synth

put-source: $(PUT_SOURCE)/.patched
put-synth:  $(PUT_SYNTH)

# =============================================================================
# Patched sources
# =============================================================================

INPUTS_put_source   = $(RTL_FILES) tb/trigger_engine_tb.sv $(PUT_PATCHES)
SETTINGS_put_source =

$(PUT_SOURCE)/.patched: $(STAMPS)/put_source.inputs
	rm -rf $(PUT_SOURCE) && mkdir -p $(PUT_SOURCE)/rtl $(PUT_SOURCE)/tb
	cp $(RTL_FILES) $(PUT_SOURCE)/rtl/
	cp tb/trigger_engine_tb.sv $(PUT_SOURCE)/tb/
	for patch in $(PUT_PATCHES); do patch -p1 --fuzz=0 -d $(PUT_SOURCE) < $$patch || exit 1; done
	touch $@

$(PUT_RTL) $(PUT_BENCH): $(PUT_SOURCE)/.patched

# =============================================================================
# Synthesis
# =============================================================================

# The same script and settings as the base, on the patched RTL. The netlist
# is the reference of the equivalence checks; the layout is not rebuilt from
# it.
INPUTS_put_synth   = $(PUT_SOURCE)/.patched $(PUT_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW)
SETTINGS_put_synth = $(TOP) $(THREADS)

$(PUT_SYNTH): private RTL_FILES := $(PUT_RTL)
$(PUT_SYNTH): $(STAMPS)/put_synth.inputs
	@mkdir -p $(PUT_BUILD)/synth/reports $(PUT_BUILD)/logs
	$(call synthesize,$@,$(PUT_BUILD)/synth/reports,$(PUT_BUILD)/synth/stages,$(PUT_BUILD)/logs/1_synth.log)

# =============================================================================
# Metal-only patch against the spares in reach
# =============================================================================

# The patch of each spare level, derived on its own netlist, and the spares
# within 25 um of the logic that it joins. The step fails when they are too
# few, which is where release 1.2 stood (run metal_reach).
METAL_BASE_BUILD  = build/metal_reach/base
METAL_ECO_BUILD   = build/metal_reach/eco
METAL_REACH_UM    = 25

PUT_BASE_BUILD  = build/trigger_engine_put
PUT_ECO_BUILD   = build/trigger_engine_eco_put
PUT_BASE_CONFIG = signoff/trigger_engine_put.toml
PUT_ECO_CONFIG  = signoff/trigger_engine_eco_put.toml

.PHONY: metal-reach put-signoff-source put-early

metal-reach: $(SPARE_BASE_BUILD)/final/final.def $(SPARE_ECO_BUILD)/final/final.def
	@mkdir -p $(METAL_BASE_BUILD)/reports $(METAL_ECO_BUILD)/reports
	@status=0; for level in BASE ECO; do \
	  case $$level in BASE) spare=$(SPARE_BASE_BUILD); out=$(METAL_BASE_BUILD);; \
	                  ECO)  spare=$(SPARE_ECO_BUILD);  out=$(METAL_ECO_BUILD);; esac; \
	  python3 scripts/metal_reach.py --netlist $$spare/final/final.v --def $$spare/final/final.def \
	    --spares $$spare/spare/spare.json --hold eco/put/hold.py --reach $(METAL_REACH_UM) \
	    $(addprefix --lef ,$(WALKER_LEF)) $(addprefix --liberty ,$(WALKER_LIBERTY)) \
	    > $$out/reports/metal_reach.rpt 2>&1 || status=1; \
	  echo "== $$spare"; grep -E "^(hold|patch|reach|metal)" $$out/reports/metal_reach.rpt; \
	done; exit $$status

# =============================================================================
# Landing checks
# =============================================================================

# The 1.2 copy's source checks, and the early sign-off of both put levels on
# the 1.2 RTL's netlist, which CI does not place
put-signoff-source: $(PUT_SOURCE)/.patched
	signoff run $(PUT_BASE_CONFIG) -D start=$(SPARE_BASE_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --only lock,design,bench --out $(BUILD)/signoff_put_source

put-early: $(PUT_SYNTH)
	signoff run $(PUT_BASE_CONFIG) -D start=$(SPARE_BASE_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_BASE_BUILD) \
	  -j $(SOURCE_THREADS) --early $(PUT_SYNTH) --out $(BUILD)/signoff_put_early
	signoff run $(PUT_ECO_CONFIG) -D start=$(SPARE_ECO_BUILD) -D put=$(PUT_BUILD) -D build=$(PUT_ECO_BUILD) \
	  -j $(SOURCE_THREADS) --early $(PUT_SYNTH) --out $(BUILD)/signoff_eco_put_early

# =============================================================================
# Fire pick to put-field read path
# =============================================================================

# The 1.1 and the 1.2 RTL, each placed from its netlist by the base's flow
# in a folder of its own, and the pick's placed slack to the put-field SRAM
# pins of each, as a placement estimate. The 1.2 RTL has no routed layout.
PUT_PATH_BUILD = build/put_path

.PHONY: put-read-path
put-read-path: $(WALKER_SOURCE)/.patched $(PUT_SOURCE)/.patched
	@mkdir -p $(PUT_PATH_BUILD)
	@for rtl in walker put; do \
	  build=$(PUT_PATH_BUILD)/$$rtl; \
	  $(MAKE) --no-print-directory placed BUILD=$$build RTL_FILES="$(addprefix build/$$rtl/source/,$(RTL_FILES))" \
	    > $(PUT_PATH_BUILD)/$$rtl.log 2>&1 || { tail -20 $(PUT_PATH_BUILD)/$$rtl.log; exit 1; }; \
	  FLOW_STAGE=put_path FLOW_IN=$$build/results/6_placed.odb FLOW_REPORTS=$$build \
	    READ_PATH_SRAM=put CLOCK_TREE_BUILT=0 \
	    $(call layout,flow/read_path.tcl,$$build/put_path.log); \
	  echo "$$rtl RTL: $$(grep 'fire pick' $$build/put_path.log)"; \
	done

