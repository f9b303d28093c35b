# Hand-off views of one revision, by the router, included by the top Makefile

# Revision a is the base layout. Revision b takes the final files of its ECO on the command line
# (make views VIEWS_REV=b VIEWS_ODB=... VIEWS_DEF=... VIEWS_GDS=... VIEWS_NETLIST=...). The sources
# are named by path and never listed as prerequisites, so that no view rebuilds the layout.
VIEWS_REV ?= a
VIEWS_NAME ?= heron_sdirx
VIEWS_ODB ?= build/flow/results/ihp-sg13g2/heron_sdirx/base/6_final.odb
VIEWS_DEF ?= build/flow/final/heron_sdirx.def
VIEWS_GDS ?= build/flow/final/heron_sdirx.gds
VIEWS_NETLIST ?= build/flow/final/heron_sdirx.v

VIEWS_DIR := build/handoff/$(VIEWS_REV)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_REPORTS := $(VIEWS_DIR)/reports
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEWS_TIMING := func_slow func_fast shift_slow shift_fast
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

# Timing views: functional mode as $(VIEWS_NAME)_CORNER.lib, shift mode as $(VIEWS_NAME)_shift_CORNER.lib
views_lib_func = $(VIEWS_DIR)/$(VIEWS_NAME)_$(1).lib
views_lib_shift = $(VIEWS_DIR)/$(VIEWS_NAME)_shift_$(1).lib
VIEWS_MODELS := $(foreach run,$(VIEWS_TIMING),$(call views_lib_$(call views_mode,$(run)),$(call views_corner,$(run))))

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_LIBS_slow = $(SLOW_STDCELL_LIB) $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
VIEWS_LIBS_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
VIEWS_LIBS_typ = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# Setup at the slow corner, hold at both
VIEWS_CHECKS_slow = max min
VIEWS_CHECKS_fast = min

VIEWS_FILES := $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).lef \
               $(VIEWS_MODELS) \
               $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_power.v \
               $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef) \
               $(VIEWS_MODES:%=$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc) \
               $(VIEWS_TIMING:%=$(VIEWS_REPORTS)/timing_%.rpt) $(VIEWS_REPORTS)/ir_drop.rpt \
               $(VIEWS_DIR)/pin_order.csv

# $(call views_run,NAME,SCRIPT): one router session, with its log and wall time under logs/
views_run = /usr/bin/time -f '%e s' -o $(VIEWS_LOGS)/$(1).time $(LAYOUT_RUN) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 \
            || (tail -20 $(VIEWS_LOGS)/$(1).log; exit 1)

.PHONY: views check-views check-views-case check-views-hold-case
views: $(VIEWS_FILES)
	@echo "Views of revision $(VIEWS_REV) in $(VIEWS_DIR), wall time a step:"
	@for time in $(VIEWS_LOGS)/*.time; do printf '  %-22s %s\n' $$(basename $$time .time) "$$(cat $$time)"; done
	@grep -hE "^(Heron-SDIRX|worst)" $(VIEWS_TIMING:%=$(VIEWS_REPORTS)/timing_%.rpt)
	@grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(VIEWS_REPORTS)/ir_drop.rpt

# Sources of the revision, by content: a missing one stops the build
$(VIEWS_DIR)/sources.sum: FORCE
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS) $(VIEWS_REPORTS)
	@md5sum $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS and netlist as the layout wrote them
$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_DIR)/sources.sum
	cp $(VIEWS_GDS) $@
$(VIEWS_DIR)/$(VIEWS_NAME).v: $(VIEWS_DIR)/sources.sum
	cp $(VIEWS_NETLIST) $@

# Abstract
$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_DIR)/sources.sum flow/handoff/abstract.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ $(call views_run,abstract,flow/handoff/abstract.tcl)

# Netlist with supply connections
$(VIEWS_DIR)/$(VIEWS_NAME)_power.v: $(VIEWS_DIR)/sources.sum flow/handoff/netlist.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST_OUT=$@ $(call views_run,netlist,flow/handoff/netlist.tcl)

# Parasitics: one extraction with the technology LEF's cut resistance, and a scaled copy a corner,
# both from flow/parasitics.tcl
$(VIEWS_WORK)/nominal.spef: $(VIEWS_DIR)/sources.sum flow/handoff/parasitics.tcl flow/parasitics.tcl scripts/scale_spef.py
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF_STEM=$(VIEWS_WORK)/nominal PLATFORM_DIR=$(VIEWS_PLATFORM) \
	  $(call views_run,parasitics,flow/handoff/parasitics.tcl)
$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_WORK)/nominal.spef
	cp $(VIEWS_WORK)/nominal_$*.spef $@

# Constraints for the timing views, without driving cells
$(VIEWS_WORK)/views.sdc: $(VIEWS_DIR)/sources.sum constraints/heron_sdirx.sdc
	sed '/^set_driving_cell/d' constraints/heron_sdirx.sdc > $@
	! grep -q set_driving_cell $@

# Timing views, each mode and corner in a session of its own
views_model = SIGNOFF_MODE=$(1) VIEWS_CORNER=$(2) PARASITICS_CORNER=$(2) VIEWS_LIBS="$(VIEWS_LIBS_$(2))" \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$(2).spef VIEWS_SDC=$(VIEWS_WORK)/views.sdc \
  VIEWS_NAME=$(VIEWS_NAME) VIEWS_LIBRARY=$(basename $(notdir $(3))) VIEWS_LIB=$(3) $(call views_run,timing_model_$(1)_$(2),flow/handoff/timing_model.tcl)
VIEWS_MODEL_SOURCES = $(VIEWS_WORK)/views.sdc flow/handoff/timing_model.tcl flow/parasitics.tcl
$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib): $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef \
                                                   $(VIEWS_MODEL_SOURCES)
	$(call views_model,func,$*,$@)
$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(VIEWS_NAME)_shift_%.lib): $(VIEWS_DIR)/$(VIEWS_NAME)_shift_%.lib: \
                                                         $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_MODEL_SOURCES)
	$(call views_model,shift,$*,$@)

# Constraints of each mode as the layout resolves them
$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef) constraints/heron_sdirx.sdc \
                                flow/handoff/constraints.tcl flow/parasitics.tcl
	SIGNOFF_MODE=$* VIEWS_SLOW_LIBS="$(VIEWS_LIBS_slow)" VIEWS_FAST_LIBS="$(VIEWS_LIBS_fast)" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SLOW_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_slow.spef VIEWS_FAST_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_fast.spef \
	  VIEWS_SDC=constraints/heron_sdirx.sdc VIEWS_SDC_OUT=$@ $(call views_run,constraints_$*,flow/handoff/constraints.tcl)

# Timing reports by mode and corner, the stem being MODE_CORNER
$(VIEWS_REPORTS)/timing_%.rpt: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef) constraints/heron_sdirx.sdc \
                               flow/handoff/timing_reports.tcl flow/parasitics.tcl
	SIGNOFF_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) PARASITICS_CORNER=$(call views_corner,$*) \
	  VIEWS_REV=$(VIEWS_REV) \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(call views_corner,$*))" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$(call views_corner,$*).spef VIEWS_SDC=constraints/heron_sdirx.sdc \
	  VIEWS_CHECKS="$(VIEWS_CHECKS_$(call views_corner,$*))" VIEWS_REPORT=$@ \
	  $(call views_run,timing_$*,flow/handoff/timing_reports.tcl)

# Power and IR drop at the typical corner, on the nominal extraction
$(VIEWS_REPORTS)/ir_drop.rpt: $(VIEWS_WORK)/nominal.spef constraints/heron_sdirx.sdc flow/handoff/power_grid.tcl \
                             flow/parasitics.tcl
	SIGNOFF_MODE=func PARASITICS_CORNER=typ VIEWS_LIBS="$(VIEWS_LIBS_typ)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_SDC=constraints/heron_sdirx.sdc \
	  VIEWS_REPORTS=$(VIEWS_REPORTS) VIEWS_POWER_REPORT=$(VIEWS_REPORTS)/power.rpt $(call views_run,power_grid,flow/handoff/power_grid.tcl)
	{ echo "Static IR drop of revision $(VIEWS_REV) at the typical corner, with the router's default switching activity"; \
	  echo "Feed: the block's VDD and VSS pins, which are all its TopMetal1 straps"; \
	  sed -n '/IR report/,/^#####*$$/p' $(VIEWS_LOGS)/power_grid.log; } > $@
	grep -q "Worstcase IR drop" $@

# Pin order by edge
$(VIEWS_DIR)/pin_order.csv: $(VIEWS_DIR)/sources.sum scripts/pin_order.py
	python3 scripts/pin_order.py $(VIEWS_DEF) $@

# The views as a chip reads them, against flat timing of the final DEF at each corner and in each mode
CHECK_VIEWS_TOLERANCE_PS ?= 10
CHECK_VIEWS_TOLERANCE_PCT ?= 2
CHECK_VIEWS_THREADS ?= 4
CHECK_VIEWS_DIR = $(VIEWS_DIR)/check
CHECK_VIEWS_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef

# Constraints of the comparison: as the views were written (views), or as sign-off reads them with
# its driving cell on the data inputs (drivers). The clock pins stay ideal in both, because a view
# gives a clock pin's wire to the tree's root buffer only as a lumped load, and a driver there reads
# the clock some 10 to 15 ps later in the view than in the layout.
$(VIEWS_WORK)/drivers.sdc: $(VIEWS_DIR)/sources.sum constraints/heron_sdirx.sdc
	sed '/^set_driving_cell/ s/{clk_\* /{/' constraints/heron_sdirx.sdc > $@
	grep -q '^set_driving_cell.*phy_\*' $@
	! grep -q '^set_driving_cell.*clk_' $@
check_views_sdc_views = $(VIEWS_WORK)/views.sdc
check_views_sdc_drivers = $(VIEWS_WORK)/drivers.sdc
check_views_title_views = constraints as the views were written, no driving cells
check_views_title_drivers = sign-off constraints, driving cells on the data inputs, clock pins ideal

# $(call check_views_run,MODE,CORNER,LIB,FOLDER,CONSTRAINTS): the model part, then the flat part, one openroad
# session each. It prints the parts' verdicts and the tables, and is false unless the flat part passed.
check_views_run = mkdir -p $(4) && \
  export CHECK_VIEWS_NAME=$(VIEWS_NAME) CHECK_VIEWS_MODE=$(1) CHECK_VIEWS_CORNER=$(2) CHECK_VIEWS_LIB=$(3) CHECK_VIEWS_WORK=$(4) \
    CHECK_VIEWS_FIGURES=$(4)/model_$(1)_$(2)_$(5).tcl \
    CHECK_VIEWS_TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef CHECK_VIEWS_LEF=$(VIEWS_DIR)/$(VIEWS_NAME).lef \
    CHECK_VIEWS_CELL_LEFS="$(CHECK_VIEWS_LEFS)" CHECK_VIEWS_CELL_LIBS="$(VIEWS_LIBS_$(2))" \
    CHECK_VIEWS_DEF=$(VIEWS_DEF) CHECK_VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$(2).spef \
    CHECK_VIEWS_SDC=$(check_views_sdc_$(5)) CHECK_VIEWS_TITLE="$(check_views_title_$(5))" \
    CHECK_VIEWS_TOLERANCE_PS=$(CHECK_VIEWS_TOLERANCE_PS) CHECK_VIEWS_TOLERANCE_PCT=$(CHECK_VIEWS_TOLERANCE_PCT) && \
  rm -f $(4)/model_$(1)_$(2)_$(5).log $(4)/flat_$(1)_$(2)_$(5).log && \
  { CHECK_VIEWS_PART=model openroad -exit -no_init -no_splash -threads $(CHECK_VIEWS_THREADS) scripts/check_views.tcl \
      > $(4)/model_$(1)_$(2)_$(5).log 2>&1; \
    grep -E "^(Model|FAIL)" $(4)/model_$(1)_$(2)_$(5).log || tail -5 $(4)/model_$(1)_$(2)_$(5).log; \
    ! grep -E "^\[(WARNING|ERROR)" $(4)/model_$(1)_$(2)_$(5).log && grep -q "^Model" $(4)/model_$(1)_$(2)_$(5).log && \
    { CHECK_VIEWS_PART=flat openroad -exit -no_init -no_splash -threads $(CHECK_VIEWS_THREADS) scripts/check_views.tcl \
        > $(4)/flat_$(1)_$(2)_$(5).log 2>&1; \
      sed -n '/^Views /,$$p' $(4)/flat_$(1)_$(2)_$(5).log | grep . || tail -5 $(4)/flat_$(1)_$(2)_$(5).log; \
      grep -q "^PASS" $(4)/flat_$(1)_$(2)_$(5).log; }; }

# One comparison a mode, corner and set of constraints, named MODE_CORNER_CONSTRAINTS. Each runs to its
# verdict on its own, so that make -j can run them side by side, and one that ends without a verdict
# stops the build.
CHECK_VIEWS_RUNS := $(foreach run,$(VIEWS_TIMING),$(run)_views $(run)_drivers)
check_views_word = $(word $(1),$(subst _, ,$(2)))
$(CHECK_VIEWS_DIR)/%.table: $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_WORK)/views.sdc $(VIEWS_WORK)/drivers.sdc \
                            $(VIEWS_MODELS) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef) scripts/check_views.tcl FORCE
	@mkdir -p $(@D)
	@$(call check_views_run,$(call check_views_word,1,$*),$(call check_views_word,2,$*),$(call \
	  views_lib_$(call check_views_word,1,$*),$(call check_views_word,2,$*)),$(@D),$(call check_views_word,3,$*)) \
	  > $@.new 2>&1; grep -qE "^(PASS|FAIL)" $@.new || { cat $@.new; echo "check-views $*: no verdict"; exit 1; }
	@mv $@.new $@

check-views: $(CHECK_VIEWS_RUNS:%=$(CHECK_VIEWS_DIR)/%.table)
	@failed=0; \
	for run in $(CHECK_VIEWS_RUNS); do \
	  cat $(CHECK_VIEWS_DIR)/$$run.table; grep -q "^PASS" $(CHECK_VIEWS_DIR)/$$run.table || failed=1; \
	done; \
	test $$failed -eq 0

# The check must fail a slow view with 1 ns added to every table value of ring_tx_strobe's arcs
check-views-case: $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_WORK)/views.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_slow.lib $(VIEWS_DIR)/$(VIEWS_NAME)_slow.spef
	mkdir -p $(CHECK_VIEWS_DIR)/case
	perl -pe 'if (/pin\("ring_tx_strobe"\)/ .. /pin\("rst_core_n"\)/) { s/(?<=["\s,])(\d+\.\d+)(?=[,"])/sprintf("%.5f", $$1 + 1)/ge unless /index_/ }' \
	  $(VIEWS_DIR)/$(VIEWS_NAME)_slow.lib > $(CHECK_VIEWS_DIR)/case/$(VIEWS_NAME)_slow.lib
	! cmp -s $(VIEWS_DIR)/$(VIEWS_NAME)_slow.lib $(CHECK_VIEWS_DIR)/case/$(VIEWS_NAME)_slow.lib
	@if $(call check_views_run,func,slow,$(CHECK_VIEWS_DIR)/case/$(VIEWS_NAME)_slow.lib,$(CHECK_VIEWS_DIR)/case,views); then \
	  echo "check-views passed a view with a slower ring_tx_strobe"; exit 1; \
	elif grep "^FAIL ring_tx_strobe: view output" $(CHECK_VIEWS_DIR)/case/flat_func_slow_views.log; then \
	  echo "changed arc detected"; \
	else \
	  echo "check-views stopped without the expected verdict"; exit 1; \
	fi

# The check must fail a fast view whose xp_hold hold arcs were made 1 ns longer and whose ring_tx_strobe
# early arcs were cut to a tenth, and pass its setup arcs and latest clock-to-output as built. The timer
# takes the larger of a pin's two arc groups as the late one, so the early arcs are made faster.
check-views-hold-case: $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_WORK)/views.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_fast.lib \
                       $(VIEWS_DIR)/$(VIEWS_NAME)_fast.spef
	mkdir -p $(CHECK_VIEWS_DIR)/hold_case
	sed -e '/pin("xp_hold")/,/timing_type : setup_rising/ s/"0\./"1./g' \
	  -e '/pin("ring_tx_strobe")/,/pin("/ { /sdf_cond/,/fall_transition/ s/\([",]\)0\./\10.0/g }' \
	  $(VIEWS_DIR)/$(VIEWS_NAME)_fast.lib > $(CHECK_VIEWS_DIR)/hold_case/$(VIEWS_NAME)_fast.lib
	! cmp -s $(VIEWS_DIR)/$(VIEWS_NAME)_fast.lib $(CHECK_VIEWS_DIR)/hold_case/$(VIEWS_NAME)_fast.lib
	@if $(call check_views_run,func,fast,$(CHECK_VIEWS_DIR)/hold_case/$(VIEWS_NAME)_fast.lib,$(CHECK_VIEWS_DIR)/hold_case,views); then \
	  echo "check-views passed a view with a longer xp_hold hold and a faster early ring_tx_strobe"; exit 1; \
	elif grep "^FAIL xp_hold: view hold" $(CHECK_VIEWS_DIR)/hold_case/flat_func_fast_views.log && \
	     grep "^FAIL ring_tx_strobe: view earliest" $(CHECK_VIEWS_DIR)/hold_case/flat_func_fast_views.log && \
	     ! grep -E "^FAIL [^ ]+: view (setup|output)" $(CHECK_VIEWS_DIR)/hold_case/flat_func_fast_views.log; then \
	  echo "changed hold and early arcs detected, setup and late arcs unchanged"; \
	else \
	  echo "check-views stopped without the expected verdicts"; exit 1; \
	fi
