# ============================================================================
# config.mk : top level settings for the flow
# ============================================================================
LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(LEVEL_DIR)/../..)
LEVEL_OUT := $(PROJECT)/build/top

export DESIGN_NAME         = sbt_top
export DESIGN_NICKNAME     = sbt_top
export PLATFORM            = asap7

# ----------------------------------------------------------------------------
# Netlist, libraries and corners
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(LEVEL_OUT)/synth.v
export SDC_FILE            = $(PROJECT)/constraints/top_func.sdc

# RVT first: flops, taps and ties; LVT and SLVT for repair. The clock tree
# takes LVT buffers by its own cell list.
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

# Partitions enter as their placed abstracts, one Liberty view a corner
ENGINE_VIEWS               = $(PROJECT)/build/engine/abstract
MERGE_VIEWS                = $(PROJECT)/build/merge/abstract
export ADDITIONAL_LEFS     = $(ENGINE_VIEWS)/sbt_engine.lef \
                             $(MERGE_VIEWS)/sbt_merge.lef
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) \
                             $(ENGINE_VIEWS)/sbt_engine_slow.lib \
                             $(MERGE_VIEWS)/sbt_merge_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) \
                             $(ENGINE_VIEWS)/sbt_engine_fast.lib \
                             $(MERGE_VIEWS)/sbt_merge_fast.lib
export ADDITIONAL_LIBS     = $(ENGINE_VIEWS)/sbt_engine_slow.lib \
                             $(MERGE_VIEWS)/sbt_merge_slow.lib
export GDS_ALLOW_EMPTY     = sbt_engine|sbt_merge

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(LEVEL_OUT)/floorplan/floorplan.mk

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/hooks/post_floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY      ?= 0.65

# Three chains on the core clock and one on the AHB clock, on the free scan
# ports in that order
export SCAN_DIR            = $(PROJECT)/flow/scan
export SCAN_CHAINS         = core_clk 3 hclk 1
export SCAN_NOT_LAST       = *stage1*

# South pin registers are fixed beside their pins for global placement, and
# released after it, before the chains are stitched
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT)/flow/hooks/pin_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/hooks/pin_registers.tcl

# Placement buffers the scan enable, and the checks hold its leaves to this
export SCAN_ENABLE_FANOUT  = 64
