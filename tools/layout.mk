# Options of the router's own for the stages after placement, included by the top Makefile

# Clock tree: a skew bound, since the tree builder otherwise spends skew on timing, and buffers
# only. Of slew aims of 0.06, 0.08 and 0.15 ns at the register pins, 0.08 gave the least skew
# and insertion delay once routed.
CTS_TOOL_ARGS = -max_skew 0.1 -max_slew 0.08 -no_inverters
