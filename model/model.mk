# Model checks of the release protocol, run outside CI: make -f model/model.mk model

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := release_messages release_pipeline

# The variants set the fix switches to 1, and the pipeline's fix needs markers over two lines
FIXED_EDITS := -e 's/^  FIX_\([A-Z_]*\): 0;/  FIX_\1: 1;/'
FIXED_EDITS_release_pipeline := -e 's/^  MARKERS: 3;/  MARKERS: 4;/' -e 's/^  LINES: 6;/  LINES: 8;/'

.PHONY: model model-fixed model-tool

model: model-tool $(MODELS:%=$(MODEL_BUILD)/%.result)
model-fixed: model-tool $(MODELS:%=$(MODEL_BUILD)/%_fixed.result)

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%_fixed.m: model/%.m
	mkdir -p $(@D)
	sed $(FIXED_EDITS) $(FIXED_EDITS_$*) $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A checker that finds an error, times out or stops short of its summary fails
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.checker
	status=0; timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	  grep -E "states, .* rules fired|error\(s\) found|Assertion failed|failed|violated|^	[a-z].*$$" \
	    $(MODEL_BUILD)/$*.log | grep -v "states explored" | head -5; \
	  if [ $$status -eq 124 ]; then echo "$*: timed out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: error found, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$*: no summary"; exit 1; }; \
	  echo "$*: pass" | tee $@
