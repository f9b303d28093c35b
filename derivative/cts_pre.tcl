# The base's steps ahead of the tree, then the kit's fanout limit as a constraint
# The tree builder reads the limit from the constraints only, and left a tap buffer driving 12
# cells of its first level without it.
source $::env(FLOW_DIR)route/cts_pre.tcl
set_max_fanout $::env(CLOCK_LEAF_SINKS) [current_design]
