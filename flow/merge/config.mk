# ============================================================================
# config.mk : merge partition settings for the flow
# ============================================================================
LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(LEVEL_DIR)/../..)
LEVEL_OUT := $(PROJECT)/build/merge

export DESIGN_NAME         = sbt_merge
export DESIGN_NICKNAME     = sbt_merge
export PLATFORM            = asap7

# ----------------------------------------------------------------------------
# Netlist, libraries and corners
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(LEVEL_OUT)/synth.v
export SDC_FILE            = $(PROJECT)/constraints/merge_func.sdc

# RVT first: flops, taps and ties; LVT and SLVT for repair. The clock tree
# takes LVT buffers by its own cell list.
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY     = fakeregfile.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(LEVEL_OUT)/floorplan/floorplan.mk

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/hooks/post_floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Bins stay under 70% so that the revision B hold buffers still fit
export PLACE_DENSITY      ?= 0.65

export SCAN_DIR            = $(PROJECT)/flow/scan
export SCAN_CHAINS         = core_clk 4
export SCAN_NOT_LAST       = *stage1*
# The registers of the run control inputs and of the requests stand beside
# their pins, within the band of rows nearest the pins' edge (um), reached
# through at most one gate (their synchronous reset or enable). The run data
# and base registers, 1,152 of them, are left to placement: held beside
# their pins too, they overflowed global routing by 5,951 edges.
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT)/flow/hooks/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/hooks/port_registers.tcl
export PORT_REGISTER_PORTS   = run_valid* run_count* run_slots* run_first* run_next* run_last* run_end* run_drop* run_done_* req_*
export PORT_REGISTER_BAND    = 40
export PORT_REGISTER_GATES   = 1

# Placement buffers the scan enable, and the checks hold its leaves to this
export SCAN_ENABLE_FANOUT  = 64
