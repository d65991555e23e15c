# ============================================================================
# top_clocks.tcl : hand-off SDC and reference arrivals, one corner
# ============================================================================
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_ODB)
source $::env(VIEWS_TIMER)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Constraints as sign-off read them
# ----------------------------------------------------------------------------
# Sign-off writes its constraints in ns, and the kit's libraries are in ps
set_cmd_units -time ns -capacitance fF
read_sdc $::env(VIEWS_SIGNOFF_SDC)
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)

# A load set after the parasitics is timed wrongly until they are read again
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------
set table [open $::env(VIEWS_CLOCKS) w]
foreach {clock name} $::env(VIEWS_REFERENCES) {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $table [join [list $clock $name $early $late] \t]
}
close $table
