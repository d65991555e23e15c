# ============================================================================
# post_global_place.tcl : scan stitching after global placement
# ============================================================================
source $::env(SCAN_DIR)/stitch.tcl

scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_NOT_LAST) $::env(REPORTS_DIR)/scan_chains.rpt
estimate_parasitics -placement

if {[info exists ::env(SCAN_ENABLE_CELLS)]} {
  source [file join [file dirname [info script]] scan_enable_tree.tcl]
  estimate_parasitics -placement
}
