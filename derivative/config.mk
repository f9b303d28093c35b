# Heron-SDIRX-8 layout settings: the base's, with the derivative's name and outline

include flow/config.mk

export DESIGN_NAME = heron_sdirx8
export DESIGN_NICKNAME = heron_sdirx8

# Core outline fixed from the derivative's first synthesis (width, height in um)
export CORE_FROZEN_SIZE = 2090.88 1742.58

# Input buffers beside their pins after the tree's repair, which had left scan_in[12] to [15]
# with their first cells 0.56 to 0.69 mm away (run 015)
export INPUT_BUFFER_AFTER_REPAIR = 1

# Setup repair on the routed wires works to 0.4 ns here: the loops' nets cross the memory column,
# and global routing had read them up to 0.6 ns better than extraction (0.674 ns against
# 0.079 ns with the base's 0.05 ns, in the layout that first had the step above)
export ECO_SETUP_MARGIN = 0.4
