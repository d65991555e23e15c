# ============================================================================
# route.mk : merge partition clock tree and routing settings
# ============================================================================
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export LEVEL_REPORTS          = $(LEVEL_OUT)
export LEVEL_SDC              = $(SDC_FILE)

# Port delays take their reference pins once the tree is built, so the
# hook sources the SDC again and repairs in place of the stage's own repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT)/flow/hooks/post_cts.tcl
export REGFILE_CLOCK_CELLS    = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# LVT tree buffers took the insertion delay from about 280 to 210 ps, which
# shrinks the loss to OCV on every path
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Flat timing reads hold inside a partition a few ps worse than alone
export HOLD_SLACK_MARGIN      = 15
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/hooks/pre_global_route.tcl
export CLOCK_ROUTING_LAYERS   = M5-M6
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/hooks/post_global_route.tcl
export ROUTE_SLEW_MARGIN      = 20
export SKIP_REPORT_METRICS    = 1
