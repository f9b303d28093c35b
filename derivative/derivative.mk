# Heron-SDIRX-8, the eight-lane derivative: revision B's RTL under the top heron_sdirx8 at LANES 8,
# included by the top Makefile

SDIRX8 := build/sdirx8
SDIRX8_SOURCE := $(SDIRX8)/src
SDIRX8_TOP := heron_sdirx8
SDIRX8_DESIGN_JSON := $(SDIRX8)/design.json
SDIRX8_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SDIRX8_DESIGN_JSON))
SDIRX8_BENCHES := tb/heron_tb.sv tests/lanes10/lanes10_tb.sv tests/scan/scan_shift_tb.sv tests/xcheck/reset_x_tb.sv

.PHONY: sdirx8-src

$(SDIRX8)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(filter-out FORCE,$^)) > $@.new 2>/dev/null; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Revision B's patched copy, with its top renamed and LANES 8 by default, in a file of the new
# name, and the derivative's own RTL change on top. Each edit is checked, so a source that no
# longer matches stops the build.
SDIRX8_PATCHES := derivative/group_apply.patch

sdirx8-src: $(SDIRX8_DESIGN_JSON)
$(SDIRX8)/sums/src.sum: $(REVB)/sums/src.sum derivative/derivative.mk derivative/design.py $(SDIRX8_PATCHES)
$(SDIRX8_DESIGN_JSON): $(SDIRX8)/sums/src.sum $(REVB_DESIGN_JSON)
	rm -rf $(SDIRX8_SOURCE) && mkdir -p $(SDIRX8)
	cp -r $(REVB_SOURCE) $(SDIRX8_SOURCE)
	sed -i -e 's/^module heron_sdirx #($$/module $(SDIRX8_TOP) #(/' -e 's/^  parameter int LANES = 6$$/  parameter int LANES = 8/' \
	  $(SDIRX8_SOURCE)/rtl/heron_sdirx.sv
	grep -q '^module $(SDIRX8_TOP) #($$' $(SDIRX8_SOURCE)/rtl/heron_sdirx.sv \
	  || { echo "$(SDIRX8_TOP): the top module was not renamed"; exit 1; }
	grep -q '^  parameter int LANES = 8$$' $(SDIRX8_SOURCE)/rtl/heron_sdirx.sv \
	  || { echo "$(SDIRX8_TOP): LANES does not default to 8"; exit 1; }
	mv $(SDIRX8_SOURCE)/rtl/heron_sdirx.sv $(SDIRX8_SOURCE)/rtl/$(SDIRX8_TOP).sv
	for patch in $(abspath $(SDIRX8_PATCHES)); do \
	  echo "applying $$patch"; \
	  (cd $(SDIRX8_SOURCE) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch) \
	    || { echo "$(SDIRX8_TOP): $$patch does not apply"; rm -rf $(SDIRX8_SOURCE); exit 1; }; \
	done
	for bench in $(SDIRX8_BENCHES); do \
	  sed -i 's/^  heron_sdirx \(dut (\|#($$\)/  $(SDIRX8_TOP) \1/' $(SDIRX8_SOURCE)/$$bench; \
	  grep -q '^  $(SDIRX8_TOP) \(dut (\|#($$\)' $(SDIRX8_SOURCE)/$$bench \
	    || { echo "$(SDIRX8_TOP): $$bench does not instantiate it"; exit 1; }; \
	done
	sed -i 's/^  localparam int LANES = 6;$$/  localparam int LANES = 8;/' $(SDIRX8_SOURCE)/tests/scan/scan_shift_tb.sv
	grep -q '^  localparam int LANES = 8;$$' $(SDIRX8_SOURCE)/tests/scan/scan_shift_tb.sv \
	  || { echo "$(SDIRX8_TOP): the scan bench's lane count was not set"; exit 1; }
	! grep -rnw heron_sdirx $(SDIRX8_SOURCE)/rtl $(SDIRX8_SOURCE)/tb $(SDIRX8_SOURCE)/tests --include='*.sv' \
	  || { echo "$(SDIRX8_TOP): the old top is still named above"; exit 1; }
	python3 derivative/design.py $(SDIRX8_SOURCE) $@


# Lint of the derivative's RTL, then its sustained workload against the reference model. The
# kit's models are left out of the lint.
SDIRX8_CHECK := $(SDIRX8)/check
SDIRX8_BENCH_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SDIRX8_DESIGN_JSON))
sdirx8_run = $(call SIM_RTL_CMD,heron_tb,$(CELL_MODELS) $(1) $(SDIRX8_BENCH_FILES),+define+HERON_TB_LANES=8 +define+HERON_TB_GROUP_APPLY +test=workload +period_ns=7.272) \
             > $(2) 2>&1
.PHONY: sdirx8-check sdirx8-case

sdirx8-check: sdirx8-src
	mkdir -p $(SDIRX8_CHECK)
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(PDK_ROOT) > $(SDIRX8_CHECK)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module $(SDIRX8_TOP) -DFUNCTIONAL \
	  $(SDIRX8_CHECK)/kit.vlt $(CELL_MODELS) $(SDIRX8_RTL_FILES) > $(SDIRX8_CHECK)/lint.log 2>&1 \
	  || (grep -E "^%(Warning|Error)" $(SDIRX8_CHECK)/lint.log | head -20; echo "lint failed at 8 lanes"; exit 1)
	$(call sdirx8_run,$(SDIRX8_RTL_FILES),$(SDIRX8_CHECK)/workload.log); \
	  status=$$?; grep -E "^(BENCH|FIGURE|lines)" $(SDIRX8_CHECK)/workload.log || tail -20 $(SDIRX8_CHECK)/workload.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(SDIRX8_CHECK)/workload.log

# The bench must fail a copy whose second quad's aligner is built for a pair, which leaves
# lanes 6 and 7 without one
sdirx8-case: sdirx8-src
	mkdir -p $(SDIRX8_CHECK)/case
	sed 's|localparam int SIZE = (q < QUADS) ? 4 : 2;|localparam int SIZE = (q < QUADS - 1) ? 4 : 2;|' \
	  $(SDIRX8_SOURCE)/rtl/$(SDIRX8_TOP).sv > $(SDIRX8_CHECK)/case/$(SDIRX8_TOP).sv
	if cmp -s $(SDIRX8_SOURCE)/rtl/$(SDIRX8_TOP).sv $(SDIRX8_CHECK)/case/$(SDIRX8_TOP).sv; then echo "aligner size not found"; exit 1; fi
	$(call sdirx8_run,$(filter-out $(SDIRX8_SOURCE)/rtl/$(SDIRX8_TOP).sv,$(SDIRX8_RTL_FILES)) $(SDIRX8_CHECK)/case/$(SDIRX8_TOP).sv,$(SDIRX8_CHECK)/case/pair_aligner.log); \
	if grep -q "^BENCH PASS" $(SDIRX8_CHECK)/case/pair_aligner.log; then \
	  echo "bench passed eight lanes with a pair's aligner on quad 1"; exit 1; \
	elif grep -q "^BENCH FAIL" $(SDIRX8_CHECK)/case/pair_aligner.log && grep -m 2 -E "lane [67]: expected" $(SDIRX8_CHECK)/case/pair_aligner.log; then \
	  echo "pair aligner on quad 1 detected"; \
	else \
	  tail -5 $(SDIRX8_CHECK)/case/pair_aligner.log; echo "bench stopped without the expected verdict"; exit 1; \
	fi

# Size by unit at 8 lanes and, for comparison, of revision B at 6: synthesis with the units
# kept whole, each built in place
SDIRX8_UNITS := lane_frontend payload_id_reader skew_buffer payload_id_check group_aligner lane_crossbar ring_slave
.PHONY: sdirx8-units

sdirx8-units: $(SDIRX8)/units/8/synth.log $(SDIRX8)/units/6/synth.log
$(SDIRX8)/units/8/synth.log: SYNTH_TOP := $(SDIRX8_TOP)
$(SDIRX8)/units/8/synth.log: $(SDIRX8_DESIGN_JSON) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_UNITS="$(SDIRX8_UNITS)" $(SYNTH_CMD) $(@D) $(SDC) $(SDIRX8_RTL_FILES) > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
$(SDIRX8)/units/6/synth.log: $(REVB_DESIGN_JSON) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_UNITS="$(SDIRX8_UNITS)" $(SYNTH_CMD) $(@D) $(SDC) $(REVB_RTL_FILES) > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
