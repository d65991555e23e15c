# ============================================================================
# top_shift.sdc : revision B, tracker top level, scan shift mode
# ============================================================================
source [file join [file dirname [info script]] .. top_shift.sdc]

# ----------------------------------------------------------------------------
# Revision B clock quality and limits
# ----------------------------------------------------------------------------
set_clock_uncertainty -hold 10 [all_clocks]

set_max_transition 110 [current_design]
set_max_transition 80  -clock_path [all_clocks]
