# ============================================================================
# routed.tcl : extracted slack of a routed stage, one corner
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] figures.tcl]
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_DIR)/$::env(STAGE)_$corner.spef
read_spef $::env(REPORT_DIR)/$::env(STAGE)_$corner.spef

# The level's own SDC, since the flow's copy names the slow library in its
# driving cells and can't be read at the fast corner alone
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

write_figures $::env(REPORT_DIR)/route_$corner.rpt $corner

# ----------------------------------------------------------------------------
# Worst paths and limits
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
