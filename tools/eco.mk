# Revision B: the functional ECO on a copy of the frozen routed database, included by the top Makefile

REVB := build/revb
REVB_SOURCE := $(REVB)/src
REVB_COPIED := rtl tb tests design.json
REVB_PATCHES ?= $(sort $(wildcard eco/*.patch))
REVB_DESIGN_JSON := $(REVB)/design.json
REVB_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_DESIGN_JSON))

.PHONY: revb-src revb-synth revb-eco revb-final revb-report revb-scan-check revb-xcheck

# Patched copy of the RTL and the benches, and its design description
revb-src: $(REVB_DESIGN_JSON)
$(REVB)/sums/src.sum: $(shell find $(filter-out design.json,$(REVB_COPIED)) -type f) design.json $(REVB_PATCHES) eco/revb_design.py
$(REVB)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(filter-out FORCE,$^)) > $@.new 2>/dev/null; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(REVB_DESIGN_JSON): $(REVB)/sums/src.sum
	@test -n "$(REVB_PATCHES)" || { echo "revision B: no patch in eco/"; exit 1; }
	rm -rf $(REVB_SOURCE) && mkdir -p $(REVB_SOURCE)
	cp -r $(REVB_COPIED) $(REVB_SOURCE)/
	for patch in $(abspath $(REVB_PATCHES)); do \
	  echo "applying $$patch"; \
	  (cd $(REVB_SOURCE) && patch -p1 --forward --batch --no-backup-if-mismatch -r - < $$patch) \
	    || { echo "revision B: $$patch does not apply"; rm -rf $(REVB_SOURCE); exit 1; }; \
	done
	python3 eco/revb_design.py $(REVB_SOURCE) $@

# Synthesis of the patched RTL, with the base's script and settings. Only the cones of the changed
# registers are grafted into the base. On run 026's base the balanced build's cones closed, and the
# speed build's stayed 0.40 ns late (run 027's trials); on run 028's the speed build met setup and
# left hold at 0.038 ns (run 037), and on run 042's it stayed 0.36 ns late (run 045).
REVB_SYNTH_GOAL := balanced
revb-synth: $(REVB)/synth/synth.v
$(REVB)/sums/synth.sum: $(REVB_DESIGN_JSON) $(REVB)/sums/src.sum $(SDC) tools/synth.tcl tools/tools.mk tools/eco.mk
$(REVB)/synth/synth.v: $(REVB)/sums/synth.sum
	mkdir -p $(@D)
	SYNTH_GOAL=$(REVB_SYNTH_GOAL) $(SYNTH_CMD) $(@D) $(SDC) $(REVB_RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|worst slack" $(@D)/synth.log

# The ECO runs in the flow's own settings, on a variant of its own
REVB_FLOW := $(REVB)/flow
REVB_RESULTS := $(REVB_FLOW)/results/ihp-sg13g2/heron_sdirx/revb
REVB_REPORTS := $(REVB_FLOW)/reports/ihp-sg13g2/heron_sdirx/revb
REVB_LOGS := $(REVB_FLOW)/logs/ihp-sg13g2/heron_sdirx/revb
REVB_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(REVB_FLOW) FLOW_VARIANT=revb SYNTH_NETLIST_FILES=$(REVB)/synth/synth.v
REVB_FINAL := $(REVB)/final

# The base's final database, constraints and DEF, which the ECO reads and never writes. They are
# built by make final where they are missing, and are not checked against their sources here.
REVB_BASE_DB := $(RESULTS)/6_final.odb
REVB_BASE_SDC := $(RESULTS)/6_final.sdc
REVB_BASE_DEF := $(FINAL)/heron_sdirx.def

$(REVB_BASE_DB) $(REVB_BASE_SDC) $(REVB_BASE_DEF) &:
	$(MAKE) --no-print-directory final

# Scan chains of the base, in shift order
$(REVB)/sums/chains.sum: $(REVB_BASE_DB) eco/scan_chains.tcl
$(REVB)/eco/chains.tsv: $(REVB)/sums/chains.sum
	mkdir -p $(@D)
	ECO_BASE_DB=$(REVB_BASE_DB) ECO_SCAN_TABLE=$@ $(LAYOUT_RUN) eco/scan_chains.tcl > $(@D)/chains.log 2>&1 \
	  || (tail -5 $(@D)/chains.log; rm -f $@; exit 1)
	grep "^Scan chains" $(@D)/chains.log

# Revision B's netlist with the base's scan flops and chains
$(REVB)/sums/netlist.sum: $(REVB)/synth/synth.v $(REVB)/eco/chains.tsv eco/revb_netlist.tcl
$(REVB)/eco/revb.v: $(REVB)/sums/netlist.sum
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_LEF=$(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef \
	  SLOW_LIBS="$(SLOW_STDCELL_LIB) $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib" \
	  ECO_SYNTH_NETLIST=$(REVB)/synth/synth.v ECO_SCAN_TABLE=$(REVB)/eco/chains.tsv ECO_TARGET_NETLIST=$@ \
	  $(LAYOUT_RUN) eco/revb_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -5 $(@D)/netlist.log; rm -f $@; exit 1)
	grep -E "^(Revision B|New register)" $(@D)/netlist.log

# The ECO on a copy of the base's final database. The router's repair_timing moves cells for
# timing unless told not to; the ECO's repairs move none, and legalization decides what moves.
ECO_HELD_PLACE_ARGS := -skip_cell_moves
# The ECO on a copy of the base's final database
revb-eco: $(REVB_RESULTS)/6_1_fill.odb
$(REVB)/sums/eco.sum: $(REVB_BASE_DB) $(REVB_BASE_SDC) $(REVB)/eco/revb.v $(REVB)/eco/chains.tsv eco/revb_eco.tcl \
                      tools/eco_netlist.tcl tools/eco.mk $(ROUTE_SETTINGS) flow/config.mk flow/routing_layers.tcl scripts/scale_spef.py
$(REVB_RESULTS)/6_1_fill.odb: $(REVB)/sums/eco.sum
	rm -f $@
	mkdir -p $(REVB_RESULTS)
	cp $(REVB_BASE_DB) $(REVB_RESULTS)/5_5_base.odb
	cp $(REVB_BASE_SDC) $(REVB_RESULTS)/5_route.sdc
	ECO_NETLIST_TCL=tools/eco_netlist.tcl ECO_HELD_PLACE_ARGS="$(ECO_HELD_PLACE_ARGS)" ECO_TARGET_NETLIST=$(REVB)/eco/revb.v ECO_SCAN_TABLE=$(REVB)/eco/chains.tsv \
	  $(REVB_FLOW_MAKE) run RUN_SCRIPT=eco/revb_eco.tcl RUN_LOG_NAME_STEM=5_5_revb_eco > /dev/null
	grep -E "^(Netlist ECO|ECO)" $(REVB_LOGS)/5_5_revb_eco.log
	test -f $@

# Final database, DEF, netlist and GDS of revision B, as the base's final step makes them
revb-final: $(REVB_FINAL)/heron_sdirx.gds
$(REVB)/sums/final.sum: $(REVB_RESULTS)/6_1_fill.odb $(ROUTE_SETTINGS) flow/route/final_reports.tcl scripts/gds_pins.py
$(REVB_FINAL)/heron_sdirx.gds: $(REVB)/sums/final.sum
	$(REVB_FLOW_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(REVB_FINAL)
	cp $(REVB_RESULTS)/6_final.def $(REVB_FINAL)/heron_sdirx.def
	cp $(REVB_RESULTS)/6_final.v $(REVB_FINAL)/heron_sdirx.v
	python3 scripts/gds_pins.py $(REVB_RESULTS)/6_final.gds $@

# Cells added, removed, resized and moved against the base, from the ECO and from the two
# final DEF files, and where each new flop joined the clock tree and the scan chains
REVB_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/route/settings.mk)

revb-report: $(REVB_FINAL)/heron_sdirx.gds $(REVB_BASE_DEF)
	python3 eco/def_changes.py $(REVB_BASE_DEF) $(REVB_FINAL)/heron_sdirx.def $(REVB_FILL_CELLS) > $(REVB)/changes.rpt
	cat $(REVB)/changes.rpt
	grep -v "^Moved" $(REVB_REPORTS)/revb_eco.rpt
	grep -E "^ECO" $(REVB_LOGS)/5_5_revb_eco.log

# Scan shift and four-state reset check of the revision B netlist, with the patched benches
REVB_DFT := $(REVB)/dft
REVB_NETLIST := $(REVB_FINAL)/heron_sdirx.v
REVB_XCHECK_BENCH = $(addprefix $(REVB_SOURCE)/,tb/tb_heron_pkg.sv tb/tb_sdi_lane.sv tb/tb_ring_master.sv tests/xcheck/reset_x_tb.sv)

revb-scan-check: $(REVB_FINAL)/heron_sdirx.gds
	mkdir -p $(REVB_DFT)
	$(call SIM_NETLIST_CMD,scan_shift_tb,$(CELL_MODELS) $(REVB_NETLIST) $(REVB_SOURCE)/tests/scan/scan_shift_tb.sv,+flops=$$(grep -cE '^ sg13g2_sdf' $(REVB_NETLIST))) \
	  > $(REVB_DFT)/scan.log 2>&1; \
	  status=$$?; grep -E "^(chain|scan flops|SCAN)" $(REVB_DFT)/scan.log || tail -20 $(REVB_DFT)/scan.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(REVB_DFT)/scan.log

revb-xcheck: $(REVB_FINAL)/heron_sdirx.gds
	mkdir -p $(REVB_DFT)
	$(call SIM_NETLIST_CMD,reset_x_tb,$(CELL_MODELS) $(REVB_NETLIST) $(REVB_XCHECK_BENCH)) > $(REVB_DFT)/xcheck.log 2>&1; \
	  status=$$?; grep -E "unknown|^(samples|register|XCHECK)" $(REVB_DFT)/xcheck.log || tail -20 $(REVB_DFT)/xcheck.log; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(REVB_DFT)/xcheck.log
