# Heron-SDIRX layout settings, by stage

export DESIGN_NAME = heron_sdirx
export DESIGN_NICKNAME = heron_sdirx
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= build/flow/synth/synth.v
export SDC_FILE = constraints/heron_sdirx.sdc

# Skew buffer memories
export SRAM_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds

# Corners, memories in both
export PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire and via values of every stage's timer, as sign-off reads them
export LAYER_PARASITICS_FILE = $(FLOW_DIR)parasitics.tcl

# Floorplan
export CORE_TARGET_UTILIZATION = 0.52
export CORE_WIDTH_TO_HEIGHT = 1.2
export CORE_MARGIN = 10
# Core outline fixed at the RTL freeze (width, height in um)
export CORE_FROZEN_SIZE = 1796.16 1496.88
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_replace.tcl

# Macro column
export SRAM_CHANNEL_MIN = 60
export SRAM_CHANNEL_MAX = 80
export SRAM_PAIR_GAP = 10
# Global route gcell: 15 Metal2 tracks from the die origin (GCELLGRID of the routed DEF)
export SRAM_EDGE_GRID = 7.2
export SRAM_END_MARGIN = 20
export SRAM_SIDE_HALO = 15
export SRAM_CHANNEL_HALO = 4
export MACRO_PLACE_HALO = 15 4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)pin_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)supply_check.tcl

# Routing layers, signals on Metal2 to Metal5 over Metal1 pins
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)routing_layers.tcl
export METAL2_ADJUSTMENT_COLUMN = 0.45
export COLUMN_CORRIDOR_WIDTH = 40
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl

# Placement
export PLACE_DENSITY = 0.60
# One free site on each side of every cell, in global and detailed placement, leaves revision B's
# ECO room to graft and upsize the release logic beside the base's cells, where it may move at most
# 1% of them. The fillers that take these sites come out again in the ECO.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)placement_repair.tcl
export SCAN_CORE_CHAINS = 16
export SCAN_RING_CHAIN = 16

# Clock tree, routing and fill
export SKIP_REPORT_METRICS = 1
include $(FLOW_DIR)route/settings.mk
