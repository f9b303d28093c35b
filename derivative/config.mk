# Heron-SDIRX-8 layout settings: the base's, with the derivative's name and outline

include flow/config.mk

export DESIGN_NAME = heron_sdirx8
export DESIGN_NICKNAME = heron_sdirx8

# Core outline fixed from the derivative's first synthesis (width, height in um)
export CORE_FROZEN_SIZE = 2090.88 1742.58
