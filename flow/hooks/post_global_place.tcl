# ============================================================================
# post_global_place.tcl : scan stitching after global placement
# ============================================================================
source $::env(SCAN_DIR)/stitch.tcl

scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_NOT_LAST) $::env(REPORTS_DIR)/scan_chains.rpt
estimate_parasitics -placement
