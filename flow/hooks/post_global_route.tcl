# ============================================================================
# post_global_route.tcl : scan enable slew and slack on global routes
# ============================================================================
source [file join [file dirname [info script]] .. reports figures.tcl]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Stage repair skips the scan enable under case analysis, and placement
# estimates read its slew low. Repair it again on global routes, with a
# margin for detailed routing: with none, one scan enable pin of the merge
# routed at 166 ps against the 160 ps limit (run R12).
unset_case_analysis [get_ports scan_en]
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Figures, both corners loaded
# ----------------------------------------------------------------------------
write_figures $::env(LEVEL_REPORTS)/grt_both.rpt both
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -violators
