# ============================================================================
# post_detail_route.tcl : limits and timing on extracted routes
# ============================================================================

# The router's own repair, on parasitics extracted from the routes, which
# routes and extracts again after each round. Case analysis holds scan_en
# at 0 and hides the scan enable tree's slew from the timer, although
# sign-off checks it: after detailed routing one scan enable net of the
# merge reached 174 ps against the 160 ps limit. The case analysis is
# lifted for this repair.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]
set_case_analysis 0 [get_ports scan_en]
