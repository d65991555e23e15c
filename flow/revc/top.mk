# ============================================================================
# top.mk : revision C settings of the top level
# ============================================================================
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../top/route.mk

export SDC_FILE  = $(PROJECT)/constraints/revb/top_func.sdc
export LEVEL_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Partitions at revision C
# ----------------------------------------------------------------------------
# Their LEFs are revision A's, since pins and outlines stay. Timing and
# layout come from their revision C databases.
ENGINE_VIEWS          = $(PROJECT)/build/revc/engine/views
MERGE_VIEWS           = $(PROJECT)/build/revc/merge/views
export ADDITIONAL_GDS = $(PROJECT)/build/revc/engine/final.gds \
                        $(PROJECT)/build/revc/merge/final.gds
