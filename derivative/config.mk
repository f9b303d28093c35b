# Heron-SDIRX-8 layout settings: the base's, with the derivative's name and outline

include flow/config.mk

export DESIGN_NAME = heron_sdirx8
export DESIGN_NICKNAME = heron_sdirx8

# Core outline fixed from the derivative's first synthesis (width, height in um)
export CORE_FROZEN_SIZE = 2090.88 1742.58
# No ECO is made on this layout, so its cells are placed without the base's spare sites
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Input buffers beside their pins after the tree's repair, which had left scan_in[12] to [15]
# with their first cells 0.56 to 0.69 mm away (run 015)
export INPUT_BUFFER_AFTER_REPAIR = 1

# Setup repair on the routed wires works to 0.4 ns here: the loops' nets cross the memory column,
# and global routing had read them up to 0.6 ns better than extraction (0.674 ns against
# 0.079 ns with the base's 0.05 ns, in the layout that first had the step above)
export ECO_SETUP_MARGIN = 0.4

# Rows beside the clock and reset pins, in the column's closed south end
export DERIVATIVE_DIR = derivative/
export POST_MACRO_PLACE_TCL = $(DERIVATIVE_DIR)floorplan_post.tcl
export COLUMN_NOTCH_MARGIN = 30
export COLUMN_NOTCH_HEIGHT = 30

# Clock trunk after global placement: tap regions of each side (bands, regions a band), and
# the tree builder's nets, one tree under each tap and one under the ring clock's root
export POST_GLOBAL_PLACE_TCL = $(DERIVATIVE_DIR)place_post.tcl
export CLOCK_TAPS_WEST = 6 1
export CLOCK_TAPS_EAST = 4 3
export CLOCK_LEAF_SINKS = $(CTS_CLUSTER_SIZE)
export CLOCK_GATE_SPAN = 120
CLOCK_TAP_COUNT := $(shell echo $$(( $(word 1,$(CLOCK_TAPS_WEST)) * $(word 2,$(CLOCK_TAPS_WEST)) + $(word 1,$(CLOCK_TAPS_EAST)) * $(word 2,$(CLOCK_TAPS_EAST)) )))
export PRE_CTS_TCL = $(DERIVATIVE_DIR)cts_pre.tcl
export POST_CTS_TCL = $(DERIVATIVE_DIR)cts_post.tcl
export CTS_ARGS += -clk_nets {$(addprefix clock_tap_,$(shell seq 0 $$(($(CLOCK_TAP_COUNT) - 1)))) clock_ring}

# Clock groups evened out on the routed wires: buffers ahead of early taps and gates, each counted
# at its delay into a tap buffer, then smaller tap buffers or leaf drivers for what is left
export CLOCK_ECO_DELAYS = sg13g2_buf_8 0.13
# buf_2 and buf_1 are left out: as leaf drivers of 8 registers they broke the sign-off clock slew
# limit of 150 ps at the typical corner on 278 register pins (up to 172 ps)
export CLOCK_ECO_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export CLOCK_ECO_SIZE_STEP = 0.02

# Floorplan check on the final layout: every input's first cell within this reach of its pin (um)
export INPUT_FIRST_CELL_REACH = 100
