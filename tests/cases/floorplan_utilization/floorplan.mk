# Floorplan of the checker's small engine case
export DIE_AREA           = 0 0 62.16 36.26
export CORE_AREA          = 1.08 1.08 91.08 35.18
export MACRO_PLACE_HALO   = 1.08 1.08
export MAX_ROUTING_LAYER ?= M6
