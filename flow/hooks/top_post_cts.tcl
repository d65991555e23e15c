# ============================================================================
# top_post_cts.tcl : partition clock branch, port references, repair
# ============================================================================
set block [ord::get_db_block]
set clock_port $::env(TOP_CLOCK_PORT)
set tolerance $::env(TOP_BALANCE_TOLERANCE)

proc ::is_top_register {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  return [expr {![[$inst getMaster] isBlock]}]
}

# Late clock arrival at the top's own registers, averaged
proc ::top_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![::is_top_register $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 141 "no clocked top register on $clock"
  }
  return [expr {$total / $count}]
}

# Late insertion delay of a block's clock pin, from its slow Liberty view
proc ::block_insertion {master pin_name slew} {
  foreach path $::env(TOP_PARTITION_VIEWS) {
    if {[string match *${master}_slow.lib $path]} {
      set file [open $path]
      set text [read $file]
      close $file
      break
    }
  }
  if {![info exists text]} {
    utl::error FLW 142 "no slow view of $master in TOP_PARTITION_VIEWS"
  }
  set start [string first "pin(\"$pin_name\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} {
    utl::error FLW 143 "$master/$pin_name has no max_clock_tree_path arc"
  }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc ::pin_latency {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Root driver and partition branch
# ----------------------------------------------------------------------------
set port_net [[$block findBTerm $clock_port] getNet]
lassign [[$block findBTerm $clock_port] getFirstPinLocation] found port_x port_y
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {double($port_x) / $dbu}]
set port_y [expr {double($port_y) / $dbu}]

set tree_roots {}
foreach iterm [$port_net getITerms] {
  lappend tree_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach pin $::partition_clock_pins {
  lassign $pin inst_name mterm_name
  [[$block findInst $inst_name] findITerm $mterm_name] connect $port_net
}

set root [insert_buffer -net $clock_port -buffer_cell $::env(TOP_ROOT_CELL) \
  -location [list $port_x [expr {$port_y - 4.0}]] -buffer_name clock_root -net_name clock_root]
utl::info FLW 144 "[$root getName] drives [llength $tree_roots] tree roots and [llength $::partition_clock_pins] partitions"

# Each partition pin gets a driver beside it, and the long wires from the
# root to those drivers are buffered as clock nets
set branch {}
foreach pin $::partition_clock_pins {
  lassign $pin inst_name mterm_name
  lassign [[[$block findInst $inst_name] findITerm $mterm_name] getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  insert_buffer -load_pins [list $inst_name/$mterm_name] -buffer_cell $::env(TOP_BRANCH_CELL) \
    -location [list $x [expr {$y + 2.0}]] -buffer_name clock_${inst_name} -net_name clock_${inst_name}]
  dict set branch $inst_name [list $mterm_name $x $y [[$block findInst $inst_name] getMaster]]
}

# Only the branch is repeated. The register tree is held so that its own
# trunk keeps the buffering that the tree builder balanced.
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {([$net getSigType] eq "CLOCK" || [string match clknet_* $name]) && ![string match clock_* $name]} {
    lappend held $name
  }
}
set_dont_touch [get_nets $held]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_clock_nets -max_wire_length $::env(TOP_BRANCH_WIRE)
unset_dont_touch [get_nets $held]

# Repair picks the smallest repeater that meets the slew limit, which left
# BUFx3 and BUFx6f cells on 50 um hops and put the partition pins 210 ps
# after the root. The branch repeaters take the branch cell instead.
set branch_master [[ord::get_db] findMaster $::env(TOP_BRANCH_CELL)]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] ne [$branch_master getName]} {
    $inst swapMaster $branch_master
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance against partition insertion delay
# ----------------------------------------------------------------------------
set insertion {}
dict for {inst_name entry} $branch {
  lassign $entry mterm_name x y master
  dict set insertion $inst_name [::block_insertion [$master getName] $mterm_name $::env(TOP_BRANCH_SLEW)]
}

# The top's registers must come no earlier than the latest partition's
# registers, so the register tree is delayed first
set tree_latency [::top_register_latency $clock_port]
set latest 0.0
dict for {inst_name entry} $branch {
  lassign $entry mterm_name
  set arrival [expr {[::pin_latency $inst_name/$mterm_name] + [dict get $insertion $inst_name]}]
  set latest [expr {max($latest, $arrival)}]
}
utl::info FLW 145 [format "register tree %.1f ps, latest partition register %.1f ps" $tree_latency $latest]

set delay_loads $tree_roots
set stages 0
while {$tree_latency < $latest - $tolerance / 2.0 && $stages < 40} {
  set delay [insert_buffer -load_pins $delay_loads -buffer_cell $::env(TOP_DELAY_CELL) \
    -location [list $port_x [expr {$port_y - 6.0}]] -buffer_name clock_tree_delay -net_name clock_tree_delay]
  set delay_loads [list "[$delay getName]/A"]
  incr stages
  estimate_parasitics -placement
  set tree_latency [::top_register_latency $clock_port]
}
utl::info FLW 146 [format "register tree %.1f ps after %d delay stages" $tree_latency $stages]

# Early partitions get delay stages before their pins
dict for {inst_name entry} $branch {
  lassign $entry mterm_name x y
  set stages 0
  while {$stages < 20} {
    set arrival [expr {[::pin_latency $inst_name/$mterm_name] + [dict get $insertion $inst_name]}]
    if {$arrival > $tree_latency - $tolerance / 2.0} {
      break
    }
    insert_buffer -load_pins [list $inst_name/$mterm_name] -buffer_cell $::env(TOP_DELAY_CELL) \
      -location [list $x [expr {$y + 2.0}]] -buffer_name clock_${inst_name}_delay -net_name clock_${inst_name}_delay
    incr stages
    estimate_parasitics -placement
  }
  utl::info FLW 147 [format "%s: pin %.1f ps, insertion %.1f ps, registers %.1f ps against %.1f ps (%d stages)" \
    $inst_name [::pin_latency $inst_name/$mterm_name] [dict get $insertion $inst_name] $arrival $tree_latency $stages]
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Case analysis holds scan_en constant, so repair would leave its tree alone
# although its slew is checked against the data limit
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# In the shift mode test_mode bypasses the core reset synchronizer, and
# core_rst_n is timed as a synchronous input with no minimum delay. The
# functional constraints leave its hold unchecked, so the exception is taken
# back here and its path to the synchronizer's first stage is repaired too.
unset_path_exceptions -hold -from [get_ports core_rst_n]

# The kit's hold cells carry nearly twice a BUFx2's delay for each unit of
# area. The platform's ban on weak cells also bars them, so they are let in
# for this repair.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
