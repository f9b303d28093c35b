# Heron-SDIRX-8, the eight-lane derivative: revision B's RTL under the top heron_sdirx8 at LANES 8,
# included by the top Makefile

SDIRX8 := build/sdirx8
SDIRX8_SOURCE := $(SDIRX8)/src
SDIRX8_TOP := heron_sdirx8
SDIRX8_DESIGN_JSON := $(SDIRX8)/design.json
SDIRX8_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SDIRX8_DESIGN_JSON))
SDIRX8_BENCHES := tb/heron_tb.sv tests/lanes10/lanes10_tb.sv tests/scan/scan_shift_tb.sv tests/xcheck/reset_x_tb.sv

.PHONY: sdirx8-src sdirx8-synth

$(SDIRX8)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(filter-out FORCE,$^)) > $@.new 2>/dev/null; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Revision B's patched copy, with its top renamed and LANES 8 by default. Each edit is checked,
# so a source that no longer matches stops the build.
sdirx8-src: $(SDIRX8_DESIGN_JSON)
$(SDIRX8)/sums/src.sum: $(REVB)/sums/src.sum derivative/derivative.mk derivative/design.py
$(SDIRX8_DESIGN_JSON): $(SDIRX8)/sums/src.sum $(REVB_DESIGN_JSON)
	rm -rf $(SDIRX8_SOURCE) && mkdir -p $(SDIRX8)
	cp -r $(REVB_SOURCE) $(SDIRX8_SOURCE)
	sed -i -e 's/^module heron_sdirx #($$/module $(SDIRX8_TOP) #(/' -e 's/^  parameter int LANES = 6$$/  parameter int LANES = 8/' \
	  $(SDIRX8_SOURCE)/rtl/heron_sdirx.sv
	grep -q '^module $(SDIRX8_TOP) #($$' $(SDIRX8_SOURCE)/rtl/heron_sdirx.sv \
	  || { echo "$(SDIRX8_TOP): the top module was not renamed"; exit 1; }
	grep -q '^  parameter int LANES = 8$$' $(SDIRX8_SOURCE)/rtl/heron_sdirx.sv \
	  || { echo "$(SDIRX8_TOP): LANES does not default to 8"; exit 1; }
	for bench in $(SDIRX8_BENCHES); do \
	  sed -i 's/^  heron_sdirx \(dut (\|#($$\)/  $(SDIRX8_TOP) \1/' $(SDIRX8_SOURCE)/$$bench; \
	  grep -q '^  $(SDIRX8_TOP) \(dut (\|#($$\)' $(SDIRX8_SOURCE)/$$bench \
	    || { echo "$(SDIRX8_TOP): $$bench does not instantiate it"; exit 1; }; \
	done
	! grep -rnw heron_sdirx $(SDIRX8_SOURCE)/rtl $(SDIRX8_SOURCE)/tb $(SDIRX8_SOURCE)/tests --include='*.sv' \
	  || { echo "$(SDIRX8_TOP): the old top is still named above"; exit 1; }
	python3 derivative/design.py $(SDIRX8_SOURCE) $@

# Synthesis of the derivative, with the base's script and settings
sdirx8-synth: $(SDIRX8)/synth/synth.v
$(SDIRX8)/sums/synth.sum: $(SDIRX8_DESIGN_JSON) $(SDIRX8)/sums/src.sum $(SDC) tools/synth.tcl tools/tools.mk
$(SDIRX8)/synth/synth.v: SYNTH_TOP := $(SDIRX8_TOP)
$(SDIRX8)/synth/synth.v: $(SDIRX8)/sums/synth.sum
	mkdir -p $(@D)
	$(SYNTH_CMD) $(@D) $(SDC) $(SDIRX8_RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|worst slack" $(@D)/synth.log
