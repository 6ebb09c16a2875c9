# =============================================================================
# model.mk    Murphi checks of the trigger ordering rules
# =============================================================================

MODEL_BUILD   := build/model
MODEL_SECONDS := 300
MODEL_RUMUR   := rumur --threads 2 --deadlock-detection stuck --pack-state off

# Each model must pass with its current rules and fail on the named property
# with PLAN_RULES set, which shows that its checks can fail. The cycle model
# also runs as the walker check, which must fail with the release 1.0 walker
# hold, the release 1.1 put-field hold and the release 1.2 forced ARM.
MESSAGE_PLAN_ERROR := put of a descriptor disarmed before its pick
CYCLE_PLAN_ERROR   := counter write held past its bound
WALKER_1_0_ERROR   := walk delayed by a hold on another SRAM
PUT_1_1_ERROR      := pick delayed by a forced put-field write to another SRAM
ARM_1_2_ERROR      := walk delayed by a forced arm of another SRAM

.PHONY: model model-tool

model: $(MODEL_BUILD)/message.pass $(MODEL_BUILD)/cycle.pass \
       $(MODEL_BUILD)/cycle_walker.pass \
       $(MODEL_BUILD)/message_plan.fail $(MODEL_BUILD)/cycle_plan.fail \
       $(MODEL_BUILD)/cycle_walker_1_0.fail $(MODEL_BUILD)/cycle_walker_put_1_1.fail \
       $(MODEL_BUILD)/cycle_walker_arm_1_2.fail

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

$(MODEL_BUILD)/message_plan.fail:         PLAN_ERROR = $(MESSAGE_PLAN_ERROR)
$(MODEL_BUILD)/cycle_plan.fail:           PLAN_ERROR = $(CYCLE_PLAN_ERROR)
$(MODEL_BUILD)/cycle_walker_1_0.fail:     PLAN_ERROR = $(WALKER_1_0_ERROR)
$(MODEL_BUILD)/cycle_walker_put_1_1.fail: PLAN_ERROR = $(PUT_1_1_ERROR)
$(MODEL_BUILD)/cycle_walker_arm_1_2.fail: PLAN_ERROR = $(ARM_1_2_ERROR)

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%_checker
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q '$(PLAN_ERROR)' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* did not fail on '$(PLAN_ERROR)' (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* fails as expected on '$(PLAN_ERROR)'"
	@touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%_plan.m $(MODEL_BUILD)/%_checker
