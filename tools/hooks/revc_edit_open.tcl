# ============================================================================
# revc_edit_open.tcl : router session for an incremental edit
# ============================================================================

# Opened before the edits, so that the router follows every change
follow_edits
