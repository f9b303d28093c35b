# Settings from the clock tree to the GDS, by stage

# Clock tree
# The tree builder limits every leaf to the kit's fanout of 8 and works to a skew bound.
# The memories' clock pins are left out of it and get their own branch.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 900
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)route/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)route/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = $(SDC_FILE)
export SRAM_CLOCK_ADVANCE = 0.6
export INPUT_BUFFER_REACH = 20
# Buffers put back beside their pins after the tree's repair, for inputs whose only cell stands
# farther than the reach in um (FLOW_CONFIG sets it on for the eight-lane block)
export INPUT_BUFFER_AFTER_REPAIR = 0
export INPUT_BUFFER_REPAIR_REACH = 100
# The same after the routed repair, where it moves no other cell: the base's layout up to routing,
# on which revision B's ECO depends, stays as it is
export INPUT_BUFFER_AFTER_ROUTE = 1
export ALIGNER_SPARE_SINKS = 6
export ALIGNER_LEAF_REACH = 30

# Repair, both corners
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and fill, plain fill cells only
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair on extracted wires after routing. Hold is repaired last, because the memories' hold times
# at the slow corner (up to 0.97 ns) are met only on the routed clock branch.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05

# Final reports
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)route/final_reports.tcl
