# ============================================================================
# placed.tcl : slack and utilization of the placed design
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc first_number {text} {
  if {[regexp {(-?[0-9]+(\.[0-9]+)?)} $text number]} {
    return $number
  }
  utl::error FLW 121 "no figure in the report: $text"
}

# ----------------------------------------------------------------------------
# Figures, in ps and um2
# ----------------------------------------------------------------------------
with_output_to_variable setup_wns {report_worst_slack -max -digits 1}
with_output_to_variable setup_tns {report_tns -max -digits 1}
with_output_to_variable hold_wns {report_worst_slack -min -digits 1}
with_output_to_variable hold_tns {report_tns -min -digits 1}
with_output_to_variable area {report_design_area}
regexp {([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization

set block [ord::get_db_block]
set counts {cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  } elseif {[string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
}

set report [open $::env(REPORT_OUT) w]
puts $report "corner         [lindex $::env(CORNERS) 0]"
puts $report "setup_wns_ps   [first_number $setup_wns]"
puts $report "setup_tns_ps   [first_number $setup_tns]"
puts $report "hold_wns_ps    [first_number $hold_wns]"
puts $report "hold_tns_ps    [first_number $hold_tns]"
puts $report "cell_area_um2  $cell_area"
puts $report "utilization    $utilization"
dict for {key value} $counts {
  puts $report [format "%-14s %s" $key $value]
}
close $report

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format end
