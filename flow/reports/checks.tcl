# ============================================================================
# checks.tcl : constraints, placement, scan enable, macros and supplies
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}
set report [open $::env(REPORT_OUT) w]

proc record {name faults} {
  upvar failures failures report report
  puts $report [format "%-14s %s" $name [expr {[llength $faults] ? "FAIL" : "pass"}]]
  foreach fault [lrange $faults 0 19] {
    puts $report "  $fault"
  }
  if {[llength $faults]} {
    lappend failures $name
  }
}

# ----------------------------------------------------------------------------
# Constraints: clocks, port delays, loops and unconstrained endpoints
# ----------------------------------------------------------------------------
with_output_to_variable setup_text {check_setup -verbose}
set faults [lsearch -all -inline -not [split [string trim $setup_text] "\n"] {}]
record constraints $faults

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set faults {}
if {[catch {check_placement -verbose} message]} {
  lappend faults $message
}
record placement $faults

# ----------------------------------------------------------------------------
# Scan enable: buffered, with no net driving more than a leaf's worth of flops
# ----------------------------------------------------------------------------
set enable_loads {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict incr enable_loads [[$iterm getNet] getName]
  }
}
set largest [tcl::mathfunc::max 0 {*}[dict values $enable_loads]]
set faults {}
if {$largest > $::env(SCAN_ENABLE_FANOUT)} {
  lappend faults "a scan enable net drives $largest scan pins"
}
puts $report "enable_nets    [dict size $enable_loads], largest $largest"
record scan_enable $faults

# ----------------------------------------------------------------------------
# Macros: placed, fixed, inside the core, N or FN, apart
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is oriented [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
puts $report "macros         [llength $macros]"
record macro_legal $faults

# ----------------------------------------------------------------------------
# Supplies: every cell's supply pins on a supply net, and both grids joined
# ----------------------------------------------------------------------------
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
# A top is fed from its bumps and has no supply pins
foreach net {VDD VSS} {
  set options {}
  if {[[$block findNet $net] getBTermCount] == 0} {
    set options -dont_require_terminals
  }
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    lappend faults "$net grid: $message"
  }
}
record supplies $faults

close $report
if {[llength $failures]} {
  utl::error FLW 120 "checks failed: [join $failures {, }]"
}
