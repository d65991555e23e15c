# ============================================================================
# top.mk : revision B settings of the top level
# ============================================================================
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../top/route.mk

export SDC_FILE  = $(PROJECT)/constraints/revb/top_func.sdc
export LEVEL_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Partitions at revision B
# ----------------------------------------------------------------------------
# Their LEFs are revision A's, since pins and outlines stay. Timing and
# layout come from their revision B databases.
ENGINE_VIEWS          = $(PROJECT)/build/revb/engine/views
MERGE_VIEWS           = $(PROJECT)/build/revb/merge/views
export ADDITIONAL_GDS = $(PROJECT)/build/revb/engine/final.gds \
                        $(PROJECT)/build/revb/merge/final.gds
