# =============================================================================
# layout.mk    clock tree, routing, GDS and sign-off stages
# =============================================================================

FINAL_DIR   = $(BUILD)/final
FINAL_GDS   = $(FINAL_DIR)/final.gds
SIGNOFF_OUT = build/signoff

export CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SLEW CTS_MAX_SKEW CTS_BUFFER_DISTANCE CTS_OPTIONS RING_BUFFER \
       HOLD_MARGIN GRT_ADJUSTMENT GRT_ADJUSTMENT_M6 GROUTE_REPAIR_OPTIONS HOLD_REPAIR_OPTIONS \
       DRT_END_ITER FILL_CELLS
export FLOW_FINAL = $(FINAL_DIR)

.PHONY: cts groute route final gds layout-picture signoff-slack signoff-ir

# Every stage from the tree on repairs hold at the fast corner as well. The
# settings are private, so that earlier stages rebuilt on the way keep one
# corner and ideal clocks.
LAYOUT_STAGES = 7_cts 8_groute 9_route 10_final
$(foreach stage,$(LAYOUT_STAGES),$(RESULTS)/$(stage).odb): private export FLOW_LIBERTY_FAST = $(LIBERTY_FAST)
$(foreach stage,$(filter-out 7_cts,$(LAYOUT_STAGES)),$(RESULTS)/$(stage).odb): private export CLOCK_TREE_BUILT = 1

# =============================================================================
# Stages
# =============================================================================

INPUTS_cts       = $(RESULTS)/6_placed.odb $(FLOW_COMMON) $(LIBERTY_FAST) flow/clock_tree.tcl flow/scan_reorder.tcl
SETTINGS_cts     = $(LAYOUT_SETTINGS) $(CTS_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SLEW) \
                   $(CTS_MAX_SKEW) $(CTS_BUFFER_DISTANCE) $(RING_BUFFER) $(SETUP_MARGIN) $(HOLD_MARGIN) \
                   $(HOLD_REPAIR_OPTIONS) $(CTS_OPTIONS)
INPUTS_groute    = $(RESULTS)/7_cts.odb $(FLOW_COMMON) $(LIBERTY_FAST) flow/global_route.tcl
SETTINGS_groute  = $(LAYOUT_SETTINGS) $(GRT_ADJUSTMENT) $(GRT_ADJUSTMENT_M6) $(SETUP_MARGIN) $(HOLD_MARGIN) \
                   $(GROUTE_REPAIR_OPTIONS) $(HOLD_REPAIR_OPTIONS)
INPUTS_route     = $(RESULTS)/8_groute.odb $(FLOW_COMMON) $(LIBERTY_FAST) flow/detail_route.tcl $(ROUTE_HOOK)
SETTINGS_route   = $(LAYOUT_SETTINGS) $(DRT_END_ITER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_OVERFLOW_LIMIT)
INPUTS_final     = $(RESULTS)/9_route.odb $(FLOW_COMMON) $(LIBERTY_FAST) flow/finish.tcl
SETTINGS_final   = $(LAYOUT_SETTINGS) $(FILL_CELLS)

cts:    $(RESULTS)/7_cts.odb
groute: $(RESULTS)/8_groute.odb
route:  $(RESULTS)/9_route.odb
final:  $(RESULTS)/10_final.odb
gds:    $(FINAL_GDS)

$(RESULTS)/7_cts.odb: $(STAMPS)/cts.inputs
	$(call stage,7_cts,flow/clock_tree.tcl,$(RESULTS)/6_placed.odb)

$(RESULTS)/8_groute.odb: $(STAMPS)/groute.inputs
	$(call stage,8_groute,flow/global_route.tcl,$(RESULTS)/7_cts.odb)

# Detailed routing starts only from a global route whose overflow is within
# the flow's limit.
$(RESULTS)/9_route.odb: $(STAMPS)/route.inputs
	@overflow=$$(cat $(REPORTS)/8_groute.overflow) && test "$$overflow" -le $(ROUTE_OVERFLOW_LIMIT) || \
	  { echo "global route left $$overflow gcell edges over capacity"; exit 1; }
	$(call stage,9_route,flow/detail_route.tcl,$(RESULTS)/8_groute.odb)

$(RESULTS)/10_final.odb: $(STAMPS)/final.inputs
	@mkdir -p $(FINAL_DIR)
	$(call stage,10_final,flow/finish.tcl,$(RESULTS)/9_route.odb)

# The final stage writes these beside its database.
$(FINAL_DIR)/final.def $(FINAL_DIR)/final.v: $(RESULTS)/10_final.odb

# =============================================================================
# GDS
# =============================================================================

# The cells' layouts are merged into the routed DEF. The SRAMs have no
# layout in the kit and stay black boxes.
CELL_GDS      = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY     = fake.*

$(FINAL_GDS): $(RESULTS)/10_final.odb scripts/stream_gds.py
	klayout -zz -rd def_file=$(FINAL_DIR)/final.def -rd tech=$(GDS_TECH) -rd lef="$(LEF_FILES)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_EMPTY)' -rd top=$(TOP) -rd output=$@ \
	  -r scripts/stream_gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -3 $(LOGS)/gds.log

# The routed block for the documents, at 0.6 um a pixel to stay near 200 KB
DOC_PICTURE = doc/trigger_engine_layout.png

layout-picture: $(RESULTS)/10_final.odb
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/final.def PICTURE_PNG=$(DOC_PICTURE) PICTURE_RESOLUTION=0.6 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/layout_picture.log 2>&1
	@test -s $(DOC_PICTURE) && test $$(stat -c %s $(DOC_PICTURE)) -lt 300000

# =============================================================================
# Sign-off
# =============================================================================

# Sign-off runs take their own thread count, and the layout keeps THREADS,
# the only count at which it repeats exactly. One whole run at a time: it
# needs up to about 36 GB at this size.
SIGNOFF_THREADS ?= 12
SIGNOFF_ARGS     = $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D build=$(BUILD)

# The chains are regrouped after the tree, so the scan checks trace the final
# netlist.
SCAN_NETLIST = $(FINAL_DIR)/final.v

-include scripts/checks.mk
-include tools/checks.mk

# Timing and limits only, between layouts
signoff-slack: $(RESULTS)/10_final.odb
	signoff run $(SIGNOFF_ARGS) --only slack,electrical --out $(SIGNOFF_OUT)/slack

signoff-ir: $(RESULTS)/10_final.odb
	signoff run $(SIGNOFF_ARGS) --only power,ir --out $(SIGNOFF_OUT)/ir
