# ============================================================================
# route.mk : top level clock tree and routing settings
# ============================================================================
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The routed views replace the placed abstracts from the clock tree on. Their
# LEFs match the abstracts', so the placed database keeps its masters.
ENGINE_VIEWS                  = $(PROJECT)/build/engine/views
MERGE_VIEWS                   = $(PROJECT)/build/merge/views
export TOP_PARTITION_VIEWS    = $(ENGINE_VIEWS)/sbt_engine_slow.lib \
                                $(MERGE_VIEWS)/sbt_merge_slow.lib

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export LEVEL_REPORTS          = $(LEVEL_OUT)
export LEVEL_SDC              = $(SDC_FILE)

# Port delays take their reference pins once the tree is built, so the
# hook sources the SDC again and repairs in place of the stage's own repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT)/flow/hooks/top_pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT)/flow/hooks/top_post_cts.tcl

# Partition clock branch
export TOP_CLOCK_PORT         = core_clk
export TOP_ROOT_CELL          = BUFx24_ASAP7_75t_L
export TOP_BRANCH_CELL        = BUFx16f_ASAP7_75t_L
export TOP_DELAY_CELL         = BUFx4f_ASAP7_75t_R
export TOP_BRANCH_SLEW        = 20
export TOP_BALANCE_TOLERANCE  = 12
export TOP_BRANCH_WIRE        = 70

# The register tree takes strong buffers alone. With BUFx4f to BUFx8 cells
# on its upper levels, edges of 60 to 75 ps on long hops came out 3 to 5 ps
# slower a stage once routed (run J14), 15 to 19 ps in all at the latest
# capture registers, which the tree builder's balance never saw.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

export HOLD_SLACK_MARGIN      = 10
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/hooks/top_pre_global_route.tcl
export CLOCK_ROUTING_LAYERS   = M6-M7

# Leaves of the register tree more than TOP_LEAF_SKEW (ps) early get a
# delay buffer of one of these cells, and clock hops longer than
# TOP_CLOCK_HOP (um) a repeater
export TOP_LEAF_SKEW          = 8
export TOP_CLOCK_HOP          = 100
export TOP_HOP_CELL           = BUFx16f_ASAP7_75t_L
export TOP_LEAF_CELLS         = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/hooks/post_global_route.tcl
export ROUTE_SLEW_MARGIN      = 0
export SKIP_REPORT_METRICS    = 1

# The partitions' own layouts are merged into the GDS, so that no empty
# cell of theirs shadows them
export ADDITIONAL_GDS         = $(PROJECT)/build/engine/final.gds \
                                $(PROJECT)/build/merge/final.gds
export GDS_ALLOW_EMPTY        = fakeregfile.*
