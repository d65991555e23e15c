# ============================================================================
# revc_edit_route.tcl : placement and routing of the edited cells and nets
# ============================================================================

# Detailed routing and extraction of the changed nets, then the session's end
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
utl::info FLW 182 "revision C edit: $result"
global_route -end_incremental
