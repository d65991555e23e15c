# ============================================================================
# top_model.tcl : top's timing model of one mode and corner, and its LEF
# ============================================================================
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_ODB)
source $::env(VIEWS_TIMER)
read_spef $::env(VIEWS_SPEF)

# Sign-off's constraints without driving cells, so that the clock port's
# driver is not counted into every arc
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# The model carries the top's own insertion delay, not the source's
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB)

# The LEF does not depend on the corner
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
