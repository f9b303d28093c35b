# Tool commands of the flow, included by the top Makefile

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
THREADS ?= 8

# Synthesis: tools/synth.tcl OUT_DIR SDC FILES.., of the top in SYNTH_TOP
SYNTH_TOP ?= heron_sdirx
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
                 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
SYNTH_CMD = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
            SRAM_SLOW_LIB=$(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib \
            SRAM_LEF=$(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef \
            SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TOP=$(SYNTH_TOP) \
            $(SYNTH_EXE) tools/synth.tcl

# Layout: the stock flow on the router, and single scripts
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
            WORK_HOME=$(BUILD) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
            SYNTH_NETLIST_FILES=$(BUILD)/synth/synth.v
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# Equivalence of the placed netlist with the RTL, scan held off and its outputs removed. Where the
# layout copies clock gates (GATE_COPIES=1), the checker relates the registers only from a reset:
# without one it found no relation and gave no answer on the derivative.
# The checker refuses links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down.
EQUIV_DIR = $(BUILD)/equiv
comma := ,
EQUIV_RESET = "reset: {rst_core_n: 0$(comma) rst_ring_n: 0}" "reset_cycles: 4"
define EQUIV_RECIPE
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTH_EXE) ref --top $(DESIGN) --lib $(SLOW_STDCELL_LIB) --lib $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib \
  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
  > $(EQUIV_DIR)/ref.log 2>&1
python3 scripts/drop_port.py scan_out $(BUILD)/placed.v $(EQUIV_DIR)/in/net.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: ['$(SLOW_STDCELL_LIB)', '$(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib']" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk_core', 'clk_ring']" \
  "control_rule: off" \
  $(if $(filter 1,$(GATE_COPIES)),$(EQUIV_RESET)) \
  "constants: {scan_en: 0}" \
  "budget_wall_s: 1200" \
  > $(EQUIV_DIR)/job.yaml
cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -20 equiv.log; exit $$status
endef

# Netlist simulation in four states from an unknown start, with the kit's cell models and the
# memory's functional model: $(call SIM_NETLIST_CMD,TOP,FILES,PLUSARGS)
SIM_THREADS ?= 4
SIM_NETLIST_CMD = $(SIM_EXE) sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps \
                  --threads $(SIM_THREADS) --seed 1 --top $(1) $(2) $(3)

# RTL bench run in four states, with the same cell and memory models: $(call SIM_RTL_CMD,TOP,FILES,PLUSARGS)
SIM_RTL_CMD = $(SIM_NETLIST_CMD)
