# ============================================================================
# merge.mk : revision C settings of the merge partition
# ============================================================================
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../merge/route.mk

export SDC_FILE  = $(PROJECT)/constraints/revb/merge_func.sdc
export LEVEL_SDC = $(SDC_FILE)
