# ============================================================================
# flat_timing.tcl : slack of netlists with parasitics, one mode and corner
# ============================================================================
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_INSTANCES) {
  read_spef -path $instance $spef
}

# Drivers without parasitics, leaving out tie cells and nets without loads
set report $::env(FLAT_OUT)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {$name in $::env(FLAT_IDEAL_PORTS)} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
set listing [open $report.unannotated w]
puts $listing [join $unannotated \n]
close $listing

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clock arrivals midway between early and late, so that derates are no skew
proc midway_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

set ::clock_tree_built $::env(FLAT_TREE)

# A top placed without its tree keeps ideal clocks, and its clock ports
# get no driving cell, because the timer would otherwise drive every clock
# pin of the top from one port buffer
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set kept [lmap port [get_ports $ports] {
    if {[get_full_name $port] in $::env(FLAT_IDEAL_PORTS)} continue
    set port
  }]
  set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $kept
}

# Sign-off's timer takes an output delay's reference pin on the data path's
# own side, late for setup and early for hold, with no common path credit.
# The router's timer takes it as a capture clock instead, which read each
# partition's link outputs about 17 ps worse for hold at FF. The pin's
# arrival is folded into the delay, so that each level alone reads as at
# sign-off. Clock edges are taken to rise at 0.
rename set_output_delay set_output_delay_of_sdc
proc set_output_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [set_output_delay_of_sdc {*}$args]
  }
  set pin [get_pins [get_full_name [lindex $args $at+1]]]
  set words [lreplace $args $at $at+1]
  if {[lsearch -glob $words -*fall*] >= 0 || [lsearch -exact $words -network_latency_included] >= 0} {
    error "flat_timing: no fold for set_output_delay $args"
  }
  set sides [lmap side {max min} {
    if {"-$side" ni $words} continue
    set side
  }]
  if {![llength $sides]} {
    set sides {max min}
  }
  set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  set delay [lindex $words end-1]
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      error "flat_timing: no $side clock arrival at [get_full_name $pin]"
    }
    set_output_delay_of_sdc {*}[lrange $words 0 end-2] -$side [expr {$delay - $arrival}] [lindex $words end]
  }
}

read_sdc $::env(FLAT_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
rename set_output_delay {}
rename set_output_delay_of_sdc set_output_delay

# The register files' derate stands in the partition constraints, which a
# flat run does not read, so it is repeated here for the macros inside
foreach macro $::env(FLAT_TYPICAL_ONLY) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late  1.10 $cells
  }
}

# Parasitics again, since a load that the constraints set after the first
# arrival was asked for is timed wrongly until then, as at sign-off
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_INSTANCES) {
  read_spef -path $instance $spef
}

# The partitions' built trees are then timed from their roots, and each
# root's wire from the port takes the partition's mean insertion delay
# back. The partitions' registers so meet the top's ideal ones on average,
# as the top's tree will balance them, and keep their own skew. The timer
# takes no module pin here, so the roots' leaf pins are named.
foreach {net port} $::env(FLAT_PROPAGATE) {
  set roots [get_pins -of_objects [get_nets $net]]
  set_propagated_clock $roots
  set instance [file dirname $net]
  set pins [lmap pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} continue
    set pin
  }]
  set arrivals [midway_arrivals $pins]
  if {![llength $arrivals]} {
    error "flat_timing: no clocked register in $instance"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set_assigned_delay -net -from [get_ports $port] -to $roots [expr {-$mean}]
  puts [format "flat_timing: %s insertion %.1f taken back" $instance $mean]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [open $report.figures w]
foreach {name command} {
  setup_wns {report_worst_slack -max -digits 2}
  setup_tns {report_tns -max -digits 2}
  hold_wns  {report_worst_slack -min -digits 2}
  hold_tns  {report_tns -min -digits 2}
} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+(\.[0-9]+)?)\s*$} $text -> value]} {
    error "flat_timing: no figure in '$text'"
  }
  puts $figures "$name $value"
}
puts $figures "unannotated [llength $unannotated]"
close $figures

# ----------------------------------------------------------------------------
# Worst paths, and those that cross a partition edge
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format summary -digits 2 > $report.setup
report_checks -path_delay min -group_path_count 5 -format summary -digits 2 > $report.hold

# Every endpoint's slack, which the level table is drawn from
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 2 > $report.setup_ends
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 2 > $report.hold_ends

set edges {}
foreach {instance spef} $::env(FLAT_INSTANCES) {
  lappend edges {*}[get_pins $instance/*]
}
if {[llength $edges]} {
  report_checks -path_delay max -through $edges -group_path_count 40 -endpoint_path_count 1 \
    -format summary -digits 2 > $report.setup_crossing
  report_checks -path_delay min -through $edges -group_path_count 40 -endpoint_path_count 1 \
    -format summary -digits 2 > $report.hold_crossing
  report_checks -path_delay max -through $edges -fields {slew cap} -digits 2 > $report.setup_crossing_path
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# Macros and clock gates are no sinks of the tree. The register files' Liberty
# does not mark them as macros, so they are known by name.
if {$::env(FLAT_CLOCK_REPORT)} {
  set clocks [open $report.clock w]
  puts $clocks "tree $::env(FLAT_TREE)"
  foreach clock [all_clocks] {
    set pins [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[get_property $cell is_macro] || $master in $::env(FLAT_TYPICAL_ONLY) || [string match ICG* $master]} continue
      set pin
    }]
    set arrivals [midway_arrivals $pins]
    if {![llength $arrivals]} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $clocks [format "clock %s registers %d min %.1f mean %.1f max %.1f" [get_name $clock] \
      [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
  }
  close $clocks
}
