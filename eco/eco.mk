# =============================================================================
# eco.mk    launch port ECO on the routed base layout
# =============================================================================

ECO_DESIGN  = trigger_engine_eco
ECO_BUILD  ?= build/$(ECO_DESIGN)
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS    = $(ECO_BUILD)/logs
ECO_FINAL   = $(ECO_BUILD)/final
ECO_GDS     = $(ECO_FINAL)/final.gds
ECO_CONFIG  = signoff/$(ECO_DESIGN).toml

# The base's routed database and DEF, which the base's own rules rebuild
ECO_BASE_ODB = $(RESULTS)/10_final.odb
ECO_BASE_DEF = $(RESULTS)/10_final.def

# The revised top level's budgets
ECO_EVENT_INPUT_PS   = 645
ECO_LAUNCH_OUTPUT_PS = 590

ECO_PINS = $(ECO_BUILD)/launch_pins.tcl

.PHONY: eco eco-pins eco-place eco-route eco-gds eco-signoff-slack eco-port-margin

eco:       $(ECO_RESULTS)/eco_5_final.odb
eco-pins:  $(ECO_PINS)
eco-place: $(ECO_RESULTS)/eco_2_groute.odb
eco-route: $(ECO_RESULTS)/eco_5_final.odb
eco-gds:   $(ECO_GDS)

ECO_TARGETS = $(ECO_RESULTS)/eco_2_groute.odb $(ECO_RESULTS)/eco_5_final.odb
$(ECO_TARGETS): private export FLOW_LIBERTY_FAST = $(LIBERTY_FAST)
$(ECO_TARGETS): private export CLOCK_TREE_BUILT = 1
$(ECO_TARGETS): private export EVENT_INPUT_PS = $(ECO_EVENT_INPUT_PS)
$(ECO_TARGETS): private export LAUNCH_OUTPUT_PS = $(ECO_LAUNCH_OUTPUT_PS)
$(ECO_TARGETS): private export FLOW_RESULTS = $(ECO_RESULTS)
$(ECO_TARGETS): private export FLOW_REPORTS = $(ECO_REPORTS)
$(ECO_TARGETS): private export FLOW_FINAL = $(ECO_FINAL)
$(ECO_TARGETS): private export ECO_RESULTS := $(ECO_RESULTS)
$(ECO_TARGETS): private export ECO_REPORTS := $(ECO_REPORTS)
$(ECO_TARGETS): private export ECO_PINS := $(ECO_PINS)

# =============================================================================
# Steps
# =============================================================================

$(ECO_PINS): $(ECO_BASE_ODB) eco/launch_pins.py
	@mkdir -p $(@D)
	python3 eco/launch_pins.py --def $(ECO_BASE_DEF) --edge-gap $(PIN_EDGE_GAP) --centre-gap $(PIN_CLOCK_GAP) \
	  --length $(PIN_LENGTH) --width $(PIN_WIDTH) --tcl $@

$(ECO_RESULTS)/eco_2_groute.odb: $(ECO_BASE_ODB) $(ECO_PINS) eco/eco_place.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	FLOW_STAGE=eco_place FLOW_IN=$< $(call layout,eco/eco_place.tcl,$(ECO_LOGS)/eco_place.log)
	@grep "^eco" $(ECO_LOGS)/eco_place.log

$(ECO_RESULTS)/eco_5_final.odb: $(ECO_RESULTS)/eco_2_groute.odb eco/eco_route.tcl $(ROUTE_HOOK) $(FLOW_COMMON)
	@mkdir -p $(ECO_FINAL)
	FLOW_STAGE=eco_5_final FLOW_IN=$< $(call layout,eco/eco_route.tcl,$(ECO_LOGS)/eco_route.log)
	@cat $(ECO_REPORTS)/eco_5_final.summary

$(ECO_FINAL)/final.def $(ECO_FINAL)/final.v: $(ECO_RESULTS)/eco_5_final.odb

$(ECO_GDS): $(ECO_RESULTS)/eco_5_final.odb scripts/stream_gds.py
	klayout -zz -rd def_file=$(ECO_FINAL)/final.def -rd tech=$(GDS_TECH) -rd lef="$(LEF_FILES)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_EMPTY)' -rd top=$(TOP) -rd output=$@ \
	  -r scripts/stream_gds.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -3 $(ECO_LOGS)/gds.log

# =============================================================================
# Sign-off
# =============================================================================

# The same limits as the base. The whole run is a step of make signoff.
eco-signoff-slack: $(ECO_GDS)
	signoff run $(ECO_CONFIG) -D base=$(BUILD) -D build=$(ECO_BUILD) -j $(SIGNOFF_THREADS) \
	  --only frozen,slack,electrical --out $(SIGNOFF_OUT)/eco_slack

# Port slack on the ECO's layout with estimated wires, as for the base
eco-port-margin: $(ECO_RESULTS)/eco_5_final.odb
	FLOW_STAGE=eco_port_margin FLOW_IN=$< FLOW_REPORTS=$(ECO_REPORTS) CLOCK_TREE_BUILT=1 \
	  EVENT_INPUT_PS=$(ECO_EVENT_INPUT_PS) LAUNCH_OUTPUT_PS=$(ECO_LAUNCH_OUTPUT_PS) \
	  $(call layout,flow/port_margin.tcl,$(ECO_LOGS)/eco_port_margin.log)
	@cat $(ECO_REPORTS)/eco_port_margin.summary
