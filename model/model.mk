# =============================================================================
# model.mk    Murphi checks of the trigger ordering rules
# =============================================================================

MODEL_BUILD   := build/model
MODEL_SECONDS := 300
MODEL_RUMUR   := rumur --threads 2 --deadlock-detection stuck --pack-state off

# Each model must pass with its current rules and fail on the named property
# with PLAN_RULES set, which shows that its checks can fail. The cycle model
# also runs as the walker check, which must fail with the release 1.0 walker
# hold, the release 1.1 put-field hold and the release 1.2 forced ARM, and
# its counter check must fail with the release 1.4 pick. The probe model
# must fail with the release 1.4 probe order and probe issue, with the
# earlier wording of the forced-probe bound, with the repair plan's
# candidate, offer and waiting write, and with the send side first.
MESSAGE_PLAN_ERROR    := put of a descriptor disarmed before its pick
CYCLE_PLAN_ERROR      := counter write held past its bound
WALKER_1_0_ERROR      := walk delayed by a hold on another SRAM
PUT_1_1_ERROR         := pick delayed by a forced put-field write to another SRAM
ARM_1_2_ERROR         := walk delayed by a forced arm of another SRAM
PICK_1_4_ERROR        := pick of a descriptor whose disarm acts at its edge
PROBE_ORDER_1_4_ERROR := forced probe waits behind a younger forced probe
PROBE_ISSUE_1_4_ERROR := idle bank left unused by a probe of its side
PROBE_BOUND_ERROR     := forced probe held past PROBE_WAIT + 1 + n of its bank and side
PROBE_CANDIDATE_ERROR := probe issued to a bank other than that of its counter
PROBE_OFFER_ERROR     := probe issued that its entry no longer owes
PROBE_SEND_ERROR      := oldest probe of a side passed over in an idle cycle of its bank
PROBE_WRITE_ERROR     := idle bank left unused by a probe of its side

.PHONY: model model-tool

model: $(MODEL_BUILD)/message.pass $(MODEL_BUILD)/cycle.pass \
       $(MODEL_BUILD)/cycle_walker.pass $(MODEL_BUILD)/probe.pass \
       $(MODEL_BUILD)/message_plan.fail $(MODEL_BUILD)/cycle_plan.fail \
       $(MODEL_BUILD)/cycle_walker_1_0.fail $(MODEL_BUILD)/cycle_walker_put_1_1.fail \
       $(MODEL_BUILD)/cycle_walker_arm_1_2.fail $(MODEL_BUILD)/cycle_pick_1_4.fail \
       $(MODEL_BUILD)/probe_order_1_4.fail $(MODEL_BUILD)/probe_issue_1_4.fail \
       $(MODEL_BUILD)/probe_bound_earlier.fail $(MODEL_BUILD)/probe_candidate.fail \
       $(MODEL_BUILD)/probe_offer.fail $(MODEL_BUILD)/probe_send_first.fail \
       $(MODEL_BUILD)/probe_write.fail

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: cc not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: model/%.m | model-tool
	cp $< $@

$(MODEL_BUILD)/%_plan.m: model/%.m | model-tool
	sed 's/^\(  PLAN_RULES *: \)false;/\1true;/' $< > $@
	@grep -q '^  PLAN_RULES *: true;' $@ || { echo "model: no PLAN_RULES switch in $<"; exit 1; }

$(MODEL_BUILD)/cycle_walker.m: model/cycle.m | model-tool
	sed 's/^\(  WALKER_CHECK *: \)false;/\1true;/' $< > $@
	@grep -q '^  WALKER_CHECK *: true;' $@ || { echo "model: no WALKER_CHECK switch in $<"; exit 1; }

$(MODEL_BUILD)/cycle_walker_1_0.m: $(MODEL_BUILD)/cycle_walker.m
	sed 's/^\(  RELEASE_1_0_HOLD *: \)false;/\1true;/' $< > $@
	@grep -q '^  RELEASE_1_0_HOLD *: true;' $@ || { echo "model: no RELEASE_1_0_HOLD switch in $<"; exit 1; }

$(MODEL_BUILD)/cycle_walker_put_1_1.m: $(MODEL_BUILD)/cycle_walker.m
	sed 's/^\(  RELEASE_1_1_PUT_HOLD *: \)false;/\1true;/' $< > $@
	@grep -q '^  RELEASE_1_1_PUT_HOLD *: true;' $@ || { echo "model: no RELEASE_1_1_PUT_HOLD switch in $<"; exit 1; }

$(MODEL_BUILD)/cycle_walker_arm_1_2.m: $(MODEL_BUILD)/cycle_walker.m
	sed 's/^\(  RELEASE_1_2_ARM *: \)false;/\1true;/' $< > $@
	@grep -q '^  RELEASE_1_2_ARM *: true;' $@ || { echo "model: no RELEASE_1_2_ARM switch in $<"; exit 1; }

$(MODEL_BUILD)/cycle_pick_1_4.m: $(MODEL_BUILD)/cycle.m
	sed 's/^\(  RELEASE_1_4_PICK *: \)false;/\1true;/' $< > $@
	@grep -q '^  RELEASE_1_4_PICK *: true;' $@ || { echo "model: no RELEASE_1_4_PICK switch in $<"; exit 1; }

# Probe model copies, one switch each
$(MODEL_BUILD)/probe_order_1_4.m:     PROBE_SWITCH = RELEASE_1_4_PROBE_ORDER
$(MODEL_BUILD)/probe_issue_1_4.m:     PROBE_SWITCH = RELEASE_1_4_PROBE_ISSUE
$(MODEL_BUILD)/probe_bound_earlier.m: PROBE_SWITCH = EARLIER_PROBE_BOUND
$(MODEL_BUILD)/probe_candidate.m:     PROBE_SWITCH = PLAN_CANDIDATE
$(MODEL_BUILD)/probe_offer.m:         PROBE_SWITCH = OFFER_OWED_UNCHECKED
$(MODEL_BUILD)/probe_send_first.m:    PROBE_SWITCH = SEND_SIDE_FIRST
$(MODEL_BUILD)/probe_write.m:         PROBE_SWITCH = WRITE_KEEPS_BANK

$(MODEL_BUILD)/probe_%.m: $(MODEL_BUILD)/probe.m
	sed 's/^\(  $(PROBE_SWITCH) *: \)false;/\1true;/' $< > $@
	@grep -q '^  $(PROBE_SWITCH) *: true;' $@ || { echo "model: no $(PROBE_SWITCH) switch in $<"; exit 1; }

# -----------------------------------------------------------------------------
# Checkers
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%_checker: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

# A run past MODEL_SECONDS is a failure: timeout exits with 124.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%_checker
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/$*.log | head -n 60; \
	  echo "model: $* failed (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* passed, $$(grep 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

$(MODEL_BUILD)/message_plan.fail:           PLAN_ERROR = $(MESSAGE_PLAN_ERROR)
$(MODEL_BUILD)/cycle_plan.fail:             PLAN_ERROR = $(CYCLE_PLAN_ERROR)
$(MODEL_BUILD)/cycle_walker_1_0.fail:       PLAN_ERROR = $(WALKER_1_0_ERROR)
$(MODEL_BUILD)/cycle_walker_put_1_1.fail:   PLAN_ERROR = $(PUT_1_1_ERROR)
$(MODEL_BUILD)/cycle_walker_arm_1_2.fail:   PLAN_ERROR = $(ARM_1_2_ERROR)
$(MODEL_BUILD)/cycle_pick_1_4.fail:         PLAN_ERROR = $(PICK_1_4_ERROR)
$(MODEL_BUILD)/probe_order_1_4.fail:        PLAN_ERROR = $(PROBE_ORDER_1_4_ERROR)
$(MODEL_BUILD)/probe_issue_1_4.fail:        PLAN_ERROR = $(PROBE_ISSUE_1_4_ERROR)
$(MODEL_BUILD)/probe_bound_earlier.fail:    PLAN_ERROR = $(PROBE_BOUND_ERROR)
$(MODEL_BUILD)/probe_candidate.fail:        PLAN_ERROR = $(PROBE_CANDIDATE_ERROR)
$(MODEL_BUILD)/probe_offer.fail:            PLAN_ERROR = $(PROBE_OFFER_ERROR)
$(MODEL_BUILD)/probe_send_first.fail:       PLAN_ERROR = $(PROBE_SEND_ERROR)
$(MODEL_BUILD)/probe_write.fail:            PLAN_ERROR = $(PROBE_WRITE_ERROR)

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%_checker
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q '$(PLAN_ERROR)' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* did not fail on '$(PLAN_ERROR)' (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* fails as expected on '$(PLAN_ERROR)'"
	@touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%_plan.m $(MODEL_BUILD)/probe_%.m $(MODEL_BUILD)/%_checker
