# ============================================================================
# engine.mk : revision C settings of the engine partition
# ============================================================================
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../engine/route.mk

export SDC_FILE  = $(PROJECT)/constraints/revb/engine_func.sdc
export LEVEL_SDC = $(SDC_FILE)
