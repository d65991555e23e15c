# ============================================================================
# post_floorplan.tcl : scan replacement after the floorplan
# ============================================================================
source $::env(SCAN_DIR)/swap.tcl

scan_swap_flops scan_en
