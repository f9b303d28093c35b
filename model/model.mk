# Model checks of the release protocol, run outside CI: make -k -f model/model.mk model

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := release_messages release_pipeline

# The proposed rule changes, all switched on
FIXED_EDITS := -e 's/^  FIX_\([A-Z_]*\): 0;/  FIX_\1: 1;/'

.PHONY: model model-fixed model-tool
.SECONDARY:

model: model-tool $(MODELS:%=$(MODEL_BUILD)/%.result)
model-fixed: model-tool $(MODELS:%=$(MODEL_BUILD)/%_fixed.result)

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%_fixed.m: model/%.m
	mkdir -p $(@D)
	sed $(FIXED_EDITS) $< > $@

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
	  if [ $$status -eq 124 ]; then echo "$*: timed out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: error found after $$seconds s, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$*: no summary"; exit 1; }; \
	  echo "$*: pass in $$seconds s" | tee $@
