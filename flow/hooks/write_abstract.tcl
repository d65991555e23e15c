# ============================================================================
# write_abstract.tcl : LEF and one corner's Liberty of a partition
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model carries the partition's own insertion delay, not the source's
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner \
  -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_OUT)/$::env(DESIGN_NAME)_$corner.lib

# The LEF does not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$::env(DESIGN_NAME).lef
}
