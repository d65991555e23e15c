# ============================================================================
# post_floorplan.tcl : scan replacement after the floorplan
# ============================================================================
source $::env(SCAN_DIR)/swap.tcl

scan_swap_flops scan_en

# Global placement leaves scan_en alone where the level builds its own tree
if {[info exists ::env(SCAN_ENABLE_CELLS)]} {
  [[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
}
