# ============================================================================
# figures.tcl : slack and area figures of a loaded stage
# ============================================================================

proc first_number {text} {
  if {[regexp {(-?[0-9]+(\.[0-9]+)?)} $text number]} {
    return $number
  }
  utl::error FLW 122 "no figure in the report: $text"
}

# Slack in ps and area in um2, one figure a line
proc write_figures {path label} {
  with_output_to_variable setup_wns {report_worst_slack -max -digits 1}
  with_output_to_variable setup_tns {report_tns -max -digits 1}
  with_output_to_variable hold_wns {report_worst_slack -min -digits 1}
  with_output_to_variable hold_tns {report_tns -min -digits 1}
  with_output_to_variable area {report_design_area}
  regexp {([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization

  set report [open $path w]
  puts $report [format "%-14s %s" corner $label]
  puts $report [format "%-14s %s" setup_wns_ps [first_number $setup_wns]]
  puts $report [format "%-14s %s" setup_tns_ps [first_number $setup_tns]]
  puts $report [format "%-14s %s" hold_wns_ps [first_number $hold_wns]]
  puts $report [format "%-14s %s" hold_tns_ps [first_number $hold_tns]]
  puts $report [format "%-14s %s" cell_area_um2 $cell_area]
  puts $report [format "%-14s %s" utilization $utilization]
  close $report
}
