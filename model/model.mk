# Model checks of the release protocol, run outside CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := release_messages release_pipeline

# Rule changes to switch on, by name without FIX_ (for example MODEL_FIXES=RESOLVE_WAIT), and
# constants to set (for example MODEL_SET="GROUP_APPLY=0 CHECK_HELD=0")
MODEL_FIXES ?=
MODEL_SET ?=
model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
MODEL_EDITS := $(foreach fix,$(MODEL_FIXES),-e 's/^  FIX_$(fix): 0;/  FIX_$(fix): 1;/') \
               $(foreach set,$(MODEL_SET),-e 's/^  $(call model_name,$(set)): [0-9]*;/  $(call model_name,$(set)): $(call model_value,$(set));/')

# Register writes in the pipeline model, with the cuts that keep that run within five minutes
MODEL_WRITES := CONFIG_CHANGES=1 LOCK_LOSS_FROM=2 XP_HOLD=0 GAP_FROM=1 OPEN_FROM=2
MODEL_RULE_AB := GROUP_APPLY=0 CHECK_HELD=0 WRITE_KINDS=2
HELD_INVARIANT := a ready group waits only for a change of its own positions or of the mode

.PHONY: model model-tool model-force model-held-case
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.m) $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.checker)

# Every run goes ahead, and the target fails at the end if any failed: both models without
# writes, then the pipeline model with writes under the derivative's rule and under that of
# revisions A and B
model: model-tool
	@status=0; \
	  for name in $(MODELS); do \
	    $(MAKE) --no-print-directory $(MODEL_BUILD)/$$name.result || status=1; \
	  done; \
	  $(MAKE) --no-print-directory MODEL_BUILD=$(MODEL_BUILD)/writes MODEL_SET="$(MODEL_WRITES)" \
	    $(MODEL_BUILD)/writes/release_pipeline.result || status=1; \
	  $(MAKE) --no-print-directory MODEL_BUILD=$(MODEL_BUILD)/writes_ab MODEL_SET="$(MODEL_WRITES) $(MODEL_RULE_AB)" \
	    $(MODEL_BUILD)/writes_ab/release_pipeline.result || status=1; \
	  exit $$status

# Under the rule of revisions A and B each model must find a group held by another group's
# change, and show the cycles or events of its trace
HELD_SET_release_messages := CONFIG_CHANGES=1 GROUP_APPLY=0
HELD_SET_release_pipeline := $(MODEL_WRITES) GROUP_APPLY=0

model-held-case: model-tool
	@$(foreach name,$(MODELS),\
	  $(MAKE) --no-print-directory MODEL_BUILD=$(MODEL_BUILD)/held_$(name) MODEL_SET="$(HELD_SET_$(name))" \
	    $(MODEL_BUILD)/held_$(name)/$(name).checker || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/held_$(name)/$(name).checker > $(MODEL_BUILD)/held_$(name)/$(name).log 2>&1; \
	  if grep -qF 'invariant "$(HELD_INVARIANT)" failed' $(MODEL_BUILD)/held_$(name)/$(name).log; then \
	    grep -E '^Rule ' $(MODEL_BUILD)/held_$(name)/$(name).log; \
	    echo "$(name): a group held by another group's change, as expected under that rule"; \
	  else \
	    tail -3 $(MODEL_BUILD)/held_$(name)/$(name).log; \
	    echo "$(name): no counterexample under the rule of revisions A and B"; exit 1; \
	  fi;)

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }

# The copy is rewritten only when the model or the switches change
$(MODEL_BUILD)/%.m: model/%.m model-force
	@mkdir -p $(@D)
	@sed $(if $(strip $(MODEL_EDITS)),$(MODEL_EDITS),-e '') $< > $@.new
	@for fix in $(MODEL_FIXES); do grep -q "^  FIX_$$fix: 1;" $@.new || { echo "$*: no switch FIX_$$fix"; rm -f $@.new; exit 1; }; done
	@for set in $(MODEL_SET); do grep -q "^  $$(echo $$set | sed 's/=/: /');" $@.new || { echo "$*: no constant $${set%%=*}"; rm -f $@.new; exit 1; }; done
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A checker that finds an error, times out or stops short of its summary fails
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.checker
	@rm -f $@; status=0; start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$*.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "$* ($(MODEL_BUILD)): timed out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$* ($(MODEL_BUILD)): error found after $$seconds s, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$* ($(MODEL_BUILD)): no summary"; exit 1; }; \
	  echo "$* ($(MODEL_BUILD)): pass in $$seconds s" | tee $@
