# Heron-SDIRX-8 layout settings: the base's, with the derivative's name and outline

include flow/config.mk

export DESIGN_NAME = heron_sdirx8
export DESIGN_NICKNAME = heron_sdirx8

# Core outline fixed from the derivative's first synthesis (width, height in um)
export CORE_FROZEN_SIZE = 2090.88 1742.58

# Input buffers beside their pins after the tree's repair, which had left scan_in[12] to [15]
# with their first cells 0.56 to 0.69 mm away (run 015)
export INPUT_BUFFER_AFTER_REPAIR = 1
