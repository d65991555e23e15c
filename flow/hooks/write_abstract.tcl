# ============================================================================
# write_abstract.tcl : LEF and one corner's Liberty of a partition
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed views take extracted wires and the built tree, placed views estimates
set corner [lindex $::env(CORNERS) 0]
if {[string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ABSTRACT_OUT)/$::env(DESIGN_NAME)_$corner.spef
  read_spef $::env(ABSTRACT_OUT)/$::env(DESIGN_NAME)_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
} else {
  read_sdc $::env(ABSTRACT_SDC)
  estimate_parasitics -placement
}

# The model carries the partition's own insertion delay, not the source's
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner \
  -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_OUT)/$::env(DESIGN_NAME)_$corner.lib

# The LEF does not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$::env(DESIGN_NAME).lef
}
