# ============================================================================
# top_clocks.tcl : top's parasitics and clock arrivals, one corner
# ============================================================================
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction a corner, read again for the second mode
if {$::env(VIEWS_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
}
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The mode's own SDC, driving cells included, as sign-off reads it. Each
# clock's mean arrival at the registers and the register nearest it give
# the reference pins of the hand-off SDC.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set table [open $::env(VIEWS_CLOCKS) w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set pin [lindex [at_mean_arrival $clock] end]
  set mean [mean_clock_arrival $clock]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $table [join [list $clock [get_full_name $pin] $mean $early $late] \t]
}
close $table
