# Heron-SDIRX build
# A stage reruns only when the content of its inputs changes: each stage depends on a
# checksum file that is rewritten only when the sums differ.

include tools/tools.mk
include tools/layout.mk
include tools/handoff.mk
include tools/mutant_proof.mk
include model/model.mk
.DEFAULT_GOAL := all

BUILD ?= build/flow
DESIGN ?= heron_sdirx
FLOW_CONFIG ?= flow/config.mk
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC := constraints/heron_sdirx.sdc
SRAM_MASTER := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RESULTS := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/$(DESIGN)/base
SIGNOFF_EARLY = build/signoff/$(DESIGN).flow_early

# A configuration's own hook scripts lie beside its settings file
CONFIG_HOOKS = $(filter-out flow/%,$(wildcard $(dir $(FLOW_CONFIG))*.tcl))
FLOW_HOOKS = $(wildcard flow/*.tcl) flow/config.mk $(FLOW_CONFIG) $(CONFIG_HOOKS)
ROUTE_SETTINGS = flow/route/settings.mk tools/layout.mk flow/parasitics.tcl $(FLOW_CONFIG) $(CONFIG_HOOKS)
ROUTE_THREADS ?= 6
ROUTE_MAKE = $(FLOW_MAKE) NUM_CORES=$(ROUTE_THREADS) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
FINAL := $(BUILD)/final
include tools/eco.mk
include derivative/derivative.mk

.PHONY: all synth floorplan place ci-flow check-floorplan check-floorplan-case check-floorplan-final check-input-reach-case equiv signoff-early picture layout-picture clean-flow
.PHONY: cts grt route eco final clock-check clock-check-case
all: place

# Checksums of each stage's inputs
$(BUILD)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(filter-out FORCE,$^)) > $@.new 2>/dev/null; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

$(BUILD)/sums/synth.sum: $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk
$(BUILD)/sums/floorplan.sum: $(BUILD)/synth/synth.v $(SDC) $(FLOW_HOOKS)
$(BUILD)/sums/place.sum: $(RESULTS)/2_floorplan.odb $(SDC) $(FLOW_HOOKS)
$(BUILD)/sums/placed.sum: $(RESULTS)/3_place.odb $(SDC) flow/placed_reports.tcl scripts/check_constraints.tcl
$(BUILD)/sums/cts.sum: $(RESULTS)/3_place.odb $(SDC) $(ROUTE_SETTINGS) $(wildcard flow/route/cts_*.tcl) \
                       flow/route/sram_clock.tcl flow/route/aligner_leaves.tcl flow/route/input_buffers.tcl
$(BUILD)/sums/grt.sum: $(RESULTS)/4_cts.odb $(ROUTE_SETTINGS) flow/routing_layers.tcl $(wildcard flow/route/grt_*.tcl)
$(BUILD)/sums/route.sum: $(RESULTS)/5_1_grt.odb $(ROUTE_SETTINGS)
$(BUILD)/sums/eco.sum: $(RESULTS)/5_route.odb $(ROUTE_SETTINGS) flow/route/eco_timing.tcl flow/routing_layers.tcl \
                       flow/route/input_buffers.tcl scripts/scale_spef.py
$(BUILD)/sums/final.sum: $(RESULTS)/5_4_eco.odb $(ROUTE_SETTINGS) flow/route/final_reports.tcl scripts/gds_pins.py

# Synthesis
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/synth.v: $(BUILD)/sums/synth.sum
	mkdir -p $(@D)
	$(SYNTH_CMD) $(@D) $(SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|worst slack" $(@D)/synth.log

# Floorplan: outline, scan flops, memories, pins, rows and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(BUILD)/sums/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	echo 'read_db $(RESULTS)/2_floorplan.odb; write_def $(BUILD)/floorplan.def' > $(BUILD)/floorplan_def.tcl
	$(LAYOUT_RUN) $(BUILD)/floorplan_def.tcl > $(BUILD)/floorplan_def.log 2>&1

# Placement with scan stitching, then the placed database as DEF and netlist
place: $(BUILD)/placed.def
$(RESULTS)/3_place.odb: $(BUILD)/sums/place.sum
	$(FLOW_MAKE) do-place
$(BUILD)/placed.def: $(BUILD)/sums/placed.sum
	mkdir -p $(BUILD)/placed
	RESULTS_DIR=$(RESULTS) BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) SRAM_MASTER=$(SRAM_MASTER) \
	  SLOW_LIBS="$(SLOW_STDCELL_LIB) $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib" \
	  $(LAYOUT_RUN) flow/placed_reports.tcl > $(BUILD)/placed/placed.log 2>&1 || (tail -30 $(BUILD)/placed/placed.log; exit 1)
	grep -E "^(Placed|Constraints)" $(BUILD)/placed/placed.log

# Clock tree with the memory branch and the aligners' spare sinks, repaired at both corners
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(BUILD)/sums/cts.sum
	$(ROUTE_MAKE) do-cts

# Global route with repair and antenna diodes
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(BUILD)/sums/grt.sum
	rm -f $(REPORTS)/congestion*.rpt
	$(ROUTE_MAKE) do-grt

# Detailed route and fill cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(BUILD)/sums/route.sum
	$(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(if $(CLOCK_ECO),$(CLOCK_ECO_RECIPE))

# A configuration's clock balance on the routed wires, where its settings folder holds one
CLOCK_ECO = $(wildcard $(dir $(FLOW_CONFIG))clock_eco.tcl)
define CLOCK_ECO_RECIPE
rm -f $(RESULTS)/5_route_balanced.odb
$(ROUTE_MAKE) run RUN_SCRIPT=$(CLOCK_ECO) RUN_LOG_NAME_STEM=5_3_clock_eco > /dev/null
grep -E "^Clock ECO" $(BUILD)/logs/ihp-sg13g2/$(DESIGN)/base/5_3_clock_eco.log
mv $(RESULTS)/5_route_balanced.odb $(RESULTS)/5_route.odb
endef

# Setup repair on extracted parasitics, an ECO on the routed database
eco: $(RESULTS)/5_4_eco.odb
$(RESULTS)/5_4_eco.odb: $(BUILD)/sums/eco.sum
	rm -f $@
	$(ROUTE_MAKE) run RUN_SCRIPT=flow/route/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep -E "^ECO" $(BUILD)/logs/ihp-sg13g2/$(DESIGN)/base/5_4_eco.log
	test -f $@

# Final database, DEF, netlist and GDS for sign-off, from the ECO's database in place of
# the density fill, which the flow leaves out
final: $(FINAL)/$(DESIGN).gds
$(FINAL)/$(DESIGN).gds: $(BUILD)/sums/final.sum
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(ROUTE_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(RESULTS)/6_final.v $(FINAL)/$(DESIGN).v
	python3 scripts/gds_pins.py $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds

# Clock skew and insertion delay at the register leaves, slow and fast corners
CLOCK_REPORT = CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_SLOW_LIBS="$(SLOW_STDCELL_LIB) $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib" \
               CLOCK_FAST_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib" \
               CLOCK_SDC=$(SDC) CLOCK_SPEF=$(BUILD)/clock_check.spef openroad -exit -no_init -threads 4 -no_splash scripts/clock_report.tcl
CLOCK_SKEW_LIMIT ?= 0.150
CLOCK_INSERTION_LIMIT ?= 1.5

clock-check: $(FINAL)/$(DESIGN).gds
	CLOCK_DEF=$(FINAL)/$(DESIGN).def CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  $(CLOCK_REPORT) > $(BUILD)/clock_check.log 2>&1; \
	  status=$$?; grep -E "^(Clock|PASS|FAIL)" $(BUILD)/clock_check.log; exit $$status

# The check must fail a tree held to a skew of 1 ps
clock-check-case: $(FINAL)/$(DESIGN).gds
	mkdir -p $(BUILD)/cases
	if CLOCK_DEF=$(FINAL)/$(DESIGN).def CLOCK_SKEW_LIMIT=0.001 CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	    $(CLOCK_REPORT) > $(BUILD)/cases/clock_tight.log 2>&1; then \
	  echo "clock_report passed a skew limit of 1 ps"; exit 1; \
	elif grep "^FAIL" $(BUILD)/cases/clock_tight.log; then \
	  echo "tight skew limit detected"; \
	else \
	  tail -5 $(BUILD)/cases/clock_tight.log; echo "clock_report stopped without a verdict"; exit 1; \
	fi

# Release loop of each group aligner at the slow corner, on the flow's extraction of the final DEF
LOOP_REPORT = LOOP_LEFS="$(CHECK_LEFS)" LOOP_LIBS="$(SLOW_STDCELL_LIB) $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib" \
              LOOP_SDC=$(SDC) openroad -exit -no_init -threads 4 -no_splash scripts/release_loop_report.tcl
.PHONY: release-loop
release-loop: $(FINAL)/$(DESIGN).gds
	LOOP_DEF=$(FINAL)/$(DESIGN).def LOOP_SPEF=$(BUILD)/release_loop.spef $(LOOP_REPORT) > $(BUILD)/release_loop.log 2>&1; \
	  status=$$?; grep -E "^(Release loop|FAIL)" $(BUILD)/release_loop.log || tail -5 $(BUILD)/release_loop.log; exit $$status

# Floorplan and scan targets on the placed design
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
CHECK_FLOORPLAN = CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG="flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))" \
                  openroad -exit -no_init -threads 1 -no_splash scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/placed.def
	CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan.def CHECK_PLACED_DEF=$(BUILD)/placed.def \
	  $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(BUILD)/check_floorplan.log | grep -E "^(PASS|FAIL|Floorplan)"; exit $$status

# The check must catch a layout with its memories upright and its pins swapped
check-floorplan-case:
	mkdir -p $(BUILD)/cases
	if CHECK_FLOORPLAN_DEF=tests/cases/bad_floorplan.def CHECK_PLACED_DEF=tests/cases/bad_floorplan.def \
	    $(CHECK_FLOORPLAN) > $(BUILD)/cases/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif grep "^FAIL" $(BUILD)/cases/bad_floorplan.log; then \
	  echo "bad floorplan detected"; \
	else \
	  tail -5 $(BUILD)/cases/bad_floorplan.log; echo "check_floorplan stopped without a verdict"; exit 1; \
	fi

# The floorplan check with the final layout, whose inputs must have their first cells beside the
# pins where the configuration asks for it
check-floorplan-final: $(BUILD)/placed.def $(FINAL)/$(DESIGN).gds
	CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan.def CHECK_PLACED_DEF=$(BUILD)/placed.def CHECK_FINAL_DEF=$(FINAL)/$(DESIGN).def \
	  $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|Floorplan)" $(BUILD)/check_floorplan_final.log; exit $$status

# The input rule must catch a clock root 300 um from its pin
check-input-reach-case:
	mkdir -p $(BUILD)/cases
	CHECK_CONFIG="flow/config.mk derivative/config.mk" CHECK_FLOORPLAN_DEF=tests/cases/bad_floorplan.def \
	  CHECK_PLACED_DEF=tests/cases/bad_floorplan.def CHECK_FINAL_DEF=tests/cases/far_input.def \
	  CHECK_LEFS="$(CHECK_LEFS)" openroad -exit -no_init -threads 1 -no_splash scripts/check_floorplan.tcl \
	  > $(BUILD)/cases/far_input.log 2>&1; \
	if grep -q "^FAIL 1 of 2 inputs with a first cell over" $(BUILD)/cases/far_input.log \
	    && grep -E "^Floorplan: clk_core has a first cell 3[0-9]{2}\.[0-9] um" $(BUILD)/cases/far_input.log; then \
	  echo "far clock root detected"; \
	else \
	  tail -5 $(BUILD)/cases/far_input.log; echo "the input rule did not catch the far clock root"; exit 1; \
	fi

# Placed netlist against the RTL
equiv: $(BUILD)/placed.def
	$(EQUIV_RECIPE)

# Constraints and taps of the placed design in every mode
signoff-early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/placed.def --out $(SIGNOFF_EARLY)

# The flow that CI runs on every landing
ci-flow: place check-floorplan check-floorplan-case equiv signoff-early

# Placement picture for the documents
picture: $(BUILD)/placed.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=doc/images/placement.png \
	  openroad -exit -no_init -no_splash -threads 2 scripts/placement_picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || (tail $(BUILD)/picture.log; exit 1)

# Picture of the routed block for the README (Python with the klayout module)
PYTHON_EXE ?= python3
LAYOUT_PICTURE ?= doc/images/layout.png
layout-picture: $(FINAL)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/floorplan_picture.py $(FINAL)/$(DESIGN).def $(LAYOUT_PICTURE)

clean-flow:
	rm -rf $(BUILD)

# Testbench, mutants and the lock, as sign-off judges them
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
bench-check:
	signoff run signoff/heron_sdirx.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function

# Revision B's patches apply to a copy, and its bench passes on the patched RTL
REVB_FUNCTION_CHECKS ?= design,bench
revb-bench-check: revb-src
	signoff run signoff/heron_sdirx_revb.toml -j $(THREADS) --only $(REVB_FUNCTION_CHECKS) --out build/signoff/revb_function

# The README's test command: every CI step runs, and a summary line closes the log
CI_STEPS := bench-check phy-rule-case lanes10-check sdirx8-check revb-bench-check revb-feature-cases group-apply-check \
            group-apply-case check-input-reach-case antenna-strict-case ci-flow sdirx8-ci-flow
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Scan shift through every chain and the four-state reset check, on the final netlist
DFT_BUILD := build/dft
DFT_NETLIST ?= $(FINAL)/$(DESIGN).v
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SRAM_VIEWS)/verilog/$(SRAM_MASTER).v \
               $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_BENCH ?= tb/tb_heron_pkg.sv tb/tb_sdi_lane.sv tb/tb_ring_master.sv tests/xcheck/reset_x_tb.sv
SCAN_BENCH ?= tests/scan/scan_shift_tb.sv
DFT_DEFINES ?=
.PHONY: scan-check scan-check-case xcheck xcheck-case

# $(call scan_run,NETLIST,LOG): the bench also compares the chains' total with the scan flops in the netlist
scan_run = $(call SIM_NETLIST_CMD,scan_shift_tb,$(CELL_MODELS) $(1) $(SCAN_BENCH),$(DFT_DEFINES) +flops=$$(grep -cE '^ sg13g2_sdf' $(1))) > $(2) 2>&1
xcheck_run = $(call SIM_NETLIST_CMD,reset_x_tb,$(CELL_MODELS) $(1) $(XCHECK_BENCH),$(DFT_DEFINES)) > $(2) 2>&1

scan-check: $(FINAL)/$(DESIGN).gds
	mkdir -p $(DFT_BUILD)
	$(call scan_run,$(DFT_NETLIST),$(DFT_BUILD)/scan.log); \
	  status=$$?; grep -E "^(chain|scan flops|SCAN)" $(DFT_BUILD)/scan.log || tail -20 $(DFT_BUILD)/scan.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(DFT_BUILD)/scan.log

# The scan check must find chain 5 inverted halfway along
scan-check-case: $(FINAL)/$(DESIGN).gds
	mkdir -p $(DFT_BUILD)/cases
	python3 tests/cases/netlist_faults.py scan-invert 5 $(DFT_NETLIST) $(DFT_BUILD)/cases/scan_inverted.v
	$(call scan_run,$(DFT_BUILD)/cases/scan_inverted.v,$(DFT_BUILD)/cases/scan_inverted.log); \
	if grep -q "^SCAN PASS" $(DFT_BUILD)/cases/scan_inverted.log; then \
	  echo "scan check passed an inverted chain"; exit 1; \
	elif grep -q "^SCAN FAIL" $(DFT_BUILD)/cases/scan_inverted.log && grep -E "^chain  5 .* inverted$$" $(DFT_BUILD)/cases/scan_inverted.log; then \
	  echo "inverted chain detected"; \
	else \
	  tail -5 $(DFT_BUILD)/cases/scan_inverted.log; echo "scan check stopped without the expected verdict"; exit 1; \
	fi

xcheck: $(FINAL)/$(DESIGN).gds
	mkdir -p $(DFT_BUILD)
	$(call xcheck_run,$(DFT_NETLIST),$(DFT_BUILD)/xcheck.log); \
	  status=$$?; grep -E "unknown|^(samples|register|XCHECK)" $(DFT_BUILD)/xcheck.log || tail -20 $(DFT_BUILD)/xcheck.log; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(DFT_BUILD)/xcheck.log

# The reset check must find xp_valid[0] unknown once its flop has lost its reset
xcheck-case: $(FINAL)/$(DESIGN).gds
	mkdir -p $(DFT_BUILD)/cases
	python3 tests/cases/netlist_faults.py no-reset 'xp_valid[0]' $(DFT_NETLIST) $(DFT_BUILD)/cases/no_reset.v
	$(call xcheck_run,$(DFT_BUILD)/cases/no_reset.v,$(DFT_BUILD)/cases/no_reset.log); \
	if grep -q "^XCHECK PASS" $(DFT_BUILD)/cases/no_reset.log; then \
	  echo "reset check passed a flop without reset"; exit 1; \
	elif grep -q "^XCHECK FAIL" $(DFT_BUILD)/cases/no_reset.log && grep "xp_valid unknown: [01]*x$$" $(DFT_BUILD)/cases/no_reset.log; then \
	  echo "flop without reset detected"; \
	else \
	  tail -5 $(DFT_BUILD)/cases/no_reset.log; echo "reset check stopped without the expected verdict"; exit 1; \
	fi

# The bench's PHY rule check must fail a run in which one lane sends three beats in consecutive cycles
BENCH_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
CASE_BUILD ?= build/cases
.PHONY: phy-rule-case
phy-rule-case:
	mkdir -p $(CASE_BUILD)
	$(call SIM_RTL_CMD,heron_tb,$(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES),+test=line_numbers +phy_rule_breach +period_ns=7.272) \
	  > $(CASE_BUILD)/phy_rule_breach.log 2>&1; \
	if grep -q "^BENCH PASS" $(CASE_BUILD)/phy_rule_breach.log; then \
	  echo "bench passed three beats in consecutive cycles"; exit 1; \
	elif grep -q "^BENCH FAIL" $(CASE_BUILD)/phy_rule_breach.log && grep "PHY rule broken, three valid beats" $(CASE_BUILD)/phy_rule_breach.log; then \
	  echo "PHY rule breach detected"; \
	else \
	  tail -5 $(CASE_BUILD)/phy_rule_breach.log; echo "bench stopped without the expected verdict"; exit 1; \
	fi

# Per-group configuration apply: the cases on revisions A and B at 6 lanes, where each untouched
# group must lose the one line that the whole quad's wait costs it, and on the derivative at 8 lanes,
# where it must lose none. Each configuration's files and bench defines come from its design
# description.
GROUP_BUILD := build/group_apply
GROUP_RUNS := group_duals group_singles mode_restore
bench_sources = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(1))
bench_defines = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join("+define+%s=%s" % item for item in (d["bench"].get("defines") or {}).items()))' $(1))
# $(call group_run,CONFIGURATION,DESIGN_JSON,TEST): the run's status follows its log
group_run = $(call SIM_RTL_CMD,heron_tb,$(CELL_MODELS) $(call bench_sources,$(2)),$(call bench_defines,$(2)) +test=$(3) +period_ns=7.272) \
            > $(GROUP_BUILD)/$(1)_$(3).log 2>&1; group_verdict $(GROUP_BUILD)/$(1)_$(3).log $$?;
.PHONY: group-apply-check

group-apply-check: revb-src sdirx8-src
	@rm -rf $(GROUP_BUILD) && mkdir -p $(GROUP_BUILD); \
	start=$$(date +%s); \
	failed=0; \
	group_verdict() { \
	  grep -E "^(LANE_|mode_restore|BENCH)" $$1; \
	  if [ $$2 -eq 0 ] && grep -q "^BENCH PASS" $$1; then echo "$$1: passed"; \
	  elif grep -q "^BENCH FAIL" $$1; then echo "$$1: FAILED"; failed=1; \
	  else tail -5 $$1; echo "$$1: no verdict"; failed=1; fi; \
	}; \
	$(foreach test,$(GROUP_RUNS),$(call group_run,a,design.json,$(test)) $(call group_run,b,$(REVB_DESIGN_JSON),$(test)) \
	  $(call group_run,8,$(SDIRX8_DESIGN_JSON),$(test))) \
	echo "group apply runs: $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# The 8-lane duals case must fail on the derivative's copy with its group apply patch taken off,
# where the whole quad waits and the untouched dual drops a line at each write
GROUP_CASE := $(GROUP_BUILD)/case
GROUP_CASE_RTL = $(foreach file,$(SDIRX8_RTL_FILES),$(if $(filter %/group_aligner.sv %/$(SDIRX8_TOP).sv,$(file)),$(GROUP_CASE)/rtl/$(notdir $(file)),$(file)))
.PHONY: group-apply-case

group-apply-case: sdirx8-src
	rm -rf $(GROUP_CASE) && mkdir -p $(GROUP_CASE)/rtl
	cp $(SDIRX8_SOURCE)/rtl/group_aligner.sv $(SDIRX8_SOURCE)/rtl/$(SDIRX8_TOP).sv $(GROUP_CASE)/rtl/
	cd $(GROUP_CASE) && patch -R -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(abspath derivative/group_apply.patch) > patch.log \
	  || { cat patch.log; echo "the group apply patch does not come off"; exit 1; }
	$(call SIM_RTL_CMD,heron_tb,$(CELL_MODELS) $(GROUP_CASE_RTL) $(SDIRX8_BENCH_FILES),$(call bench_defines,$(SDIRX8_DESIGN_JSON)) +test=group_duals +period_ns=7.272) \
	  > $(GROUP_CASE)/whole_quad.log 2>&1; \
	if grep -q "^BENCH PASS" $(GROUP_CASE)/whole_quad.log; then \
	  echo "bench passed the whole quad's wait at 8 lanes"; exit 1; \
	elif grep -q "^BENCH FAIL" $(GROUP_CASE)/whole_quad.log && grep -m 2 -E "^LANE_POSITION: lane [45] .*DROPPED_LINE \+1," $(GROUP_CASE)/whole_quad.log; then \
	  echo "lost line detected"; \
	else \
	  tail -5 $(GROUP_CASE)/whole_quad.log; echo "bench stopped without the expected verdict"; exit 1; \
	fi

# Revision B's lost-lane runs against hand mutants of its RTL. Each mutant changes one line of one
# file in a copy and disables or bends one feature of revision B, and at least one run must fail
# on it. The unchanged RTL must pass the same runs first.
REVB_CASE_BUILD := $(REVB)/feature_cases
REVB_CASE_RUNS := lost_quad_square lost_quad_2si lost_pair lost_changes
REVB_BENCH_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(REVB_DESIGN_JSON))
.PHONY: revb-feature-cases

revb-feature-cases: revb-src
	@rm -rf $(REVB_CASE_BUILD) && mkdir -p $(REVB_CASE_BUILD)/unchanged; \
	failed=0; \
	bench_runs() { \
	  caught=""; \
	  silent=""; \
	  for run in $(REVB_CASE_RUNS); do \
	    $(call SIM_RTL_CMD,heron_tb,$(CELL_MODELS) $$2 $(REVB_BENCH_FILES),+test=$$run +period_ns=7.272) > $$1/$$run.log 2>&1; \
	    if grep -q "^BENCH FAIL" $$1/$$run.log; then caught="$$caught $$run"; \
	    elif ! grep -q "^BENCH PASS" $$1/$$run.log; then silent="$$silent $$run"; failed=1; fi; \
	  done; \
	}; \
	bench_runs $(REVB_CASE_BUILD)/unchanged "$(REVB_RTL_FILES)"; \
	if [ -n "$$caught$$silent" ]; then echo "unchanged revision B fails:$$caught, no verdict:$$silent"; exit 1; fi; \
	echo "unchanged revision B passes $(REVB_CASE_RUNS)"; \
	mutant() { \
	  dir=$(REVB_CASE_BUILD)/$$1; \
	  mkdir -p $$dir; \
	  sed "$$3" $(REVB_SOURCE)/rtl/$$2 > $$dir/$$2; \
	  if ! grep -qF "$$4" $$dir/$$2 || [ "$$(diff $(REVB_SOURCE)/rtl/$$2 $$dir/$$2 | grep -c '^>')" -ne 1 ]; then \
	    echo "$$1: the edit of $$2 did not take"; failed=1; return; \
	  fi; \
	  bench_runs $$dir "$$(echo " $(REVB_RTL_FILES) " | sed "s% $(REVB_SOURCE)/rtl/$$2 % $$dir/$$2 %")"; \
	  if [ -n "$$silent" ]; then printf '%-24s no verdict from%s (%s)\n' $$1 "$$silent" $$dir; \
	  elif [ -n "$$caught" ]; then printf '%-24s caught by%s\n' $$1 "$$caught"; \
	  else printf '%-24s SURVIVED\n' $$1; failed=1; fi; \
	}; \
	mutant absent_never_set group_aligner.sv "s%absent <= absent_next;%absent <= '0;%" "absent <= '0;"; \
	mutant rejoin_ignored group_aligner.sv "s%rejoin = eav_beat & eav_loaded;%rejoin = '0;%" "rejoin = '0;"; \
	mutant rejoin_unloaded group_aligner.sv "s%rejoin = eav_beat & eav_loaded;%rejoin = eav_beat;%" "rejoin = eav_beat;"; \
	mutant enable_groups_swapped group_aligner.sv "s%(duals_next \(.*\)) || (quad_next \(.*\));%(duals_next \2) || (quad_next \1);%" \
	  "(duals_next && quad_lost_enable) || (quad_next && pair_lost_enable[j / 2]);"; \
	mutant markers_of_absent group_aligner.sv "s%(absent_next\[j\] || absent_next\[k\])%1'b0%" "(j < k && 1'b0)"; \
	mutant absent_clear_removed group_aligner.sv "s%absent_clear = record_release & record_black & absent;%absent_clear = '0;%" \
	  "absent_clear = '0;"; \
	mutant head_ready_present release_group.sv "s%head_ready = head_eav | absent;%head_ready = head_eav;%" "head_ready = head_eav;"; \
	mutant agree_without_present release_group.sv "s% && all_equal && any_present;% \&\& all_equal;%" "agree = &head_ready && all_equal;"; \
	mutant absent_read release_group.sv "s%read_all ? present :%read_all ? '1 :%" "read_release = read_all ? '1 :"; \
	mutant absent_not_substituted release_group.sv "s%(read_all ? absent : '0)%'0%" "substitute = forced ? ~match : '0;"; \
	mutant marker_not_awaited release_group.sv "s%((active && any_absent) ? first_member : '0)%'0%" "marker_source = forced ? chosen : '0;"; \
	mutant handover_removed release_group.sv "s%handover_ready = reference_lost && others_left;%handover_ready = 1'b0;%" \
	  "handover_ready = 1'b0;"; \
	mutant quad_enable_bit heron_sdirx.sv "s%QUAD_BIT = (q < QUADS) ? LANES / 2 + q : 0;%QUAD_BIT = 0;%" "QUAD_BIT = 0;"; \
	mutant pair_enable_bits heron_sdirx.sv "s%(lost_lane_enable\[2\*q+:SIZE/2\])%(lost_lane_enable[q+:SIZE/2])%" \
	  "(lost_lane_enable[q+:SIZE/2])"; \
	test $$failed -eq 0

# Ten lanes, the top of the accepted range: lint of the RTL, then a bench of its own with both
# quads, the last pair and the register map against the reference model. The kit's models are
# left out of the lint.
LANES10_BUILD ?= build/lanes10
LANES10_BENCH := tb/tb_heron_pkg.sv tb/tb_ring_master.sv tb/tb_sdi_lane.sv tb/tb_xp_checker.sv tb/heron_model.sv \
                 tests/lanes10/lanes10_tb.sv
lanes10_run = $(call SIM_RTL_CMD,lanes10_tb,$(CELL_MODELS) $(1) $(LANES10_BENCH),+define+HERON_TB_LANES=10 +period_ns=7.272) \
              > $(2) 2>&1
.PHONY: lanes10-check lanes10-case

lanes10-check:
	mkdir -p $(LANES10_BUILD)
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(PDK_ROOT) > $(LANES10_BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -GLANES=10 --top-module heron_sdirx -DFUNCTIONAL \
	  $(LANES10_BUILD)/kit.vlt $(CELL_MODELS) $(RTL_FILES) > $(LANES10_BUILD)/lint.log 2>&1 \
	  || (grep -E "^%(Warning|Error)" $(LANES10_BUILD)/lint.log | head -20; echo "lint failed at 10 lanes"; exit 1)
	$(call lanes10_run,$(RTL_FILES),$(LANES10_BUILD)/bench.log); \
	  status=$$?; grep -E "^(BENCH|lines|line starts)" $(LANES10_BUILD)/bench.log || tail -20 $(LANES10_BUILD)/bench.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(LANES10_BUILD)/bench.log

# The ten-lane bench must fail a copy of the RTL that builds no aligner for the last pair
lanes10-case:
	mkdir -p $(LANES10_BUILD)/case
	sed 's|q < (LANES + 2) / 4;|q < LANES / 4;|' rtl/heron_sdirx.sv > $(LANES10_BUILD)/case/heron_sdirx.sv
	if cmp -s rtl/heron_sdirx.sv $(LANES10_BUILD)/case/heron_sdirx.sv; then echo "aligner loop not found"; exit 1; fi
	$(call lanes10_run,$(filter-out rtl/heron_sdirx.sv,$(RTL_FILES)) $(LANES10_BUILD)/case/heron_sdirx.sv,$(LANES10_BUILD)/case/no_pair.log); \
	if grep -q "^BENCH PASS" $(LANES10_BUILD)/case/no_pair.log; then \
	  echo "bench passed ten lanes without the last pair's aligner"; exit 1; \
	elif grep -q "^BENCH FAIL" $(LANES10_BUILD)/case/no_pair.log && grep -m 2 -E "lane [89]: expected" $(LANES10_BUILD)/case/no_pair.log; then \
	  echo "missing pair aligner detected"; \
	else \
	  tail -5 $(LANES10_BUILD)/case/no_pair.log; echo "bench stopped without the expected verdict"; exit 1; \
	fi


# Sign-off: every stage of the three configurations from a clean checkout, the sign-off command
# under the release bars, whose record check holds the rebuilt layouts to the figures in
# runs/signoff.csv, then the project's own checks. Two configurations' runs go side by side, each with
# its own folder and log; a whole run takes up to 8 GB, and two keep the machine's memory in hand.
# Every check runs, and the target fails at the end if any failed.
OWN_CHECKS := check-floorplan clock-check scan-check xcheck views-check
REVB_VIEWS = VIEWS_REV=b VIEWS_ODB=$(REVB_RESULTS)/6_final.odb VIEWS_DEF=$(REVB_FINAL)/heron_sdirx.def \
             VIEWS_GDS=$(REVB_FINAL)/heron_sdirx.gds VIEWS_NETLIST=$(REVB_FINAL)/heron_sdirx.v
REVB_OWN_CHECKS := revb-clock-check revb-scan-check revb-xcheck revb-views-check
SIGNOFF_CONFIGS := heron_sdirx8 heron_sdirx heron_sdirx_revb
SIGNOFF_JOBS ?= 2
SIGNOFF_THREADS ?= 7
SIGNOFF_LOGS := build/signoff_logs

signoff:
	@$(MAKE) --no-print-directory final views
	@$(MAKE) --no-print-directory revb-final
	@$(MAKE) --no-print-directory views $(REVB_VIEWS)
	@$(MAKE) --no-print-directory sdirx8-views
	@mkdir -p $(SIGNOFF_LOGS); failed=0; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I CONFIG \
	  sh -c 'signoff run signoff/CONFIG.toml -j $(SIGNOFF_THREADS) --release > $(SIGNOFF_LOGS)/CONFIG.log 2>&1' \
	  || failed=1; \
	for config in $(SIGNOFF_CONFIGS); do grep -E "^(FAIL|ERROR|OPEN)|^SIGNOFF" $(SIGNOFF_LOGS)/$$config.log; done; \
	for check in $(OWN_CHECKS) $(REVB_OWN_CHECKS) $(SDIRX8_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=1; echo "own check failed: $$check"; }; \
	done; \
	test $$failed -eq 0

# Whole sign-off runs that write their figures to runs/signoff.csv, one configuration at a time, on
# the layouts as built
signoff-record:
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --record || failed=1; \
	done; \
	test $$failed -eq 0

# Clock skew and insertion of revision B, whose tree is the base's with the new flops on its leaves
revb-clock-check: $(REVB_FINAL)/heron_sdirx.gds
	CLOCK_DEF=$(REVB_FINAL)/heron_sdirx.def CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  $(CLOCK_REPORT) > $(REVB)/clock_check.log 2>&1; \
	  status=$$?; grep -E "^(Clock|PASS|FAIL)" $(REVB)/clock_check.log; exit $$status
.PHONY: signoff signoff-record revb-clock-check revb-bench-check

# The flow's own slack on a final database against the sign-off run's, endpoint by endpoint:
# the ten worst setup and hold endpoints and the release loop into the SRAMs' read ports
AGREEMENT_PATHS ?= 10
# $(call agreement_rule,TARGET,ODB,SIGNOFF_DIR)
define agreement_rule
.PHONY: $(1)
$(1):
	mkdir -p $(dir $(2))agreement
	SLOW_LIB_FILES="$(SLOW_STDCELL_LIB) $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib" \
	  FAST_LIB_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_DIR=flow/ SDC_FILE=$(SDC) REPORT_ODB=$(2) \
	  REPORT_DIR=$(dir $(2))agreement REPORT_PATHS=$(AGREEMENT_PATHS) \
	  $(LAYOUT_RUN) flow/route/slack_report.tcl > $(dir $(2))agreement/slack_report.log 2>&1 \
	  || (tail -20 $(dir $(2))agreement/slack_report.log; exit 1)
	grep "^Flow slack" $(dir $(2))agreement/slack_report.log
	python3 scripts/slack_agreement.py $(dir $(2))agreement/flow_slack.tsv $(3) $(dir $(2))agreement/agreement.txt
endef
$(eval $(call agreement_rule,slack-agreement,$(RESULTS)/6_final.odb,build/signoff/$(DESIGN)))
$(eval $(call agreement_rule,revb-slack-agreement,$(REVB_RESULTS)/6_final.odb,build/signoff/heron_sdirx_revb))

# The stricter antenna check on the final GDS: the kit's antenna deck with the diode judged at each
# metal and via step, so that a gate whose driver is joined only on a higher metal is held to the
# limit without a diode (scripts/antenna_strict.py writes the variant into the build folder). It
# takes 30 to 60 minutes a layout and is not one of make signoff's own checks.
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= 4
# $(call antenna_run,GDS,TOP,FOLDER[,--expect-markers]); the deck reads relative paths from the GDS's
# folder, and exits 0 even when it cannot write its report, which the report's reader then fails
define antenna_run
	mkdir -p $(3)
	python3 scripts/antenna_strict.py $(ANTENNA_KIT_DECK) $(3)/strict.drc
	rm -f $(3)/antenna.lyrdb
	klayout -b -r $(3)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3))/antenna.lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(3)/antenna.log 2>&1 || (tail -20 $(3)/antenna.log; exit 1)
	python3 scripts/antenna_report.py $(3)/antenna.lyrdb $(4)
endef
.PHONY: antenna-strict revb-antenna-strict antenna-strict-case
antenna-strict: $(FINAL)/$(DESIGN).gds
	$(call antenna_run,$(FINAL)/$(DESIGN).gds,$(DESIGN),$(BUILD)/antenna_strict)
revb-antenna-strict: $(REVB_FINAL)/heron_sdirx.gds
	$(call antenna_run,$(REVB_FINAL)/heron_sdirx.gds,heron_sdirx,$(REVB)/antenna_strict)
# The check must report a gate whose Metal1 antenna reaches its diode only through Metal2, which
# the kit's deck passes
antenna-strict-case:
	mkdir -p build/antenna_case
	$(PYTHON_EXE) scripts/antenna_case_gds.py build/antenna_case/case.gds
	$(call antenna_run,build/antenna_case/case.gds,antenna_case,build/antenna_case,--expect-markers)

# Heron-SDIRX-8: the eight-lane derivative, laid out from its own synthesis by the same rules,
# in build/sdirx8/flow, with its settings in derivative/config.mk. Its scan and reset checks run the
# copied benches at 8 lanes.
SDIRX8_FLOW := build/sdirx8/flow
SDIRX8_MAKE = $(MAKE) --no-print-directory BUILD=$(SDIRX8_FLOW) DESIGN=heron_sdirx8 FLOW_CONFIG=derivative/config.mk GATE_COPIES=1 \
              DESIGN_JSON=$(SDIRX8_DESIGN_JSON) SYNTH_TOP=heron_sdirx8 LAYOUT_PICTURE=doc/images/layout8.png \
              SCAN_BENCH=$(SDIRX8_SOURCE)/tests/scan/scan_shift_tb.sv DFT_BUILD=build/sdirx8/dft \
              XCHECK_BENCH="$(addprefix $(SDIRX8_SOURCE)/,tb/tb_heron_pkg.sv tb/tb_sdi_lane.sv tb/tb_ring_master.sv tests/xcheck/reset_x_tb.sv)" \
              DFT_DEFINES=+define+HERON_TB_LANES=8
SDIRX8_TARGETS := synth place final check-floorplan check-floorplan-case check-floorplan-final equiv signoff-early release-loop clock-check antenna-strict \
                  scan-check xcheck layout-picture slack-agreement
SDIRX8_VIEWS = VIEWS_REV=8 VIEWS_NAME=heron_sdirx8 VIEWS_ODB=$(SDIRX8_FLOW)/results/ihp-sg13g2/heron_sdirx8/base/6_final.odb \
               VIEWS_DEF=$(SDIRX8_FLOW)/final/heron_sdirx8.def VIEWS_GDS=$(SDIRX8_FLOW)/final/heron_sdirx8.gds \
               VIEWS_NETLIST=$(SDIRX8_FLOW)/final/heron_sdirx8.v
SDIRX8_OWN_CHECKS := sdirx8-check-floorplan-final sdirx8-clock-check sdirx8-scan-check sdirx8-xcheck sdirx8-views-check
.PHONY: $(SDIRX8_TARGETS:%=sdirx8-%) sdirx8-views sdirx8-ci-flow
$(SDIRX8_TARGETS:%=sdirx8-%): sdirx8-%: sdirx8-src
	$(SDIRX8_MAKE) $*

# Hand-off views of the derivative in build/handoff/8, named after its top
sdirx8-views: sdirx8-final
	$(MAKE) --no-print-directory views $(SDIRX8_VIEWS)

# Each configuration's views against flat timing (check-views), CHECK_VIEWS_JOBS comparisons at a time
CHECK_VIEWS_JOBS ?= 4
.PHONY: views-check revb-views-check sdirx8-views-check
views-check:
	$(MAKE) --no-print-directory -j $(CHECK_VIEWS_JOBS) check-views
revb-views-check:
	$(MAKE) --no-print-directory -j $(CHECK_VIEWS_JOBS) check-views $(REVB_VIEWS)
sdirx8-views-check: sdirx8-views
	$(MAKE) --no-print-directory -j $(CHECK_VIEWS_JOBS) check-views $(SDIRX8_VIEWS)

# The derivative's flow through placement, with the floorplan check, equivalence and the early check
sdirx8-ci-flow: sdirx8-place sdirx8-check-floorplan sdirx8-equiv sdirx8-signoff-early
