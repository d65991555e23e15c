# ============================================================================
# post_cts.tcl : register file clocks, port references, repair
# ============================================================================
set block [ord::get_db_block]

proc is_register {master} {
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}]
}

proc is_tree_cell {master} {
  return [expr {[string match {BUF*} $master] || [string match {INV*} $master]}]
}

# ----------------------------------------------------------------------------
# Leaf nets of the ungated register tree
# ----------------------------------------------------------------------------
set leaves {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[is_tree_cell $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[is_register $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 131 "no leaf net of the register tree was found"
}

# ----------------------------------------------------------------------------
# Register file clock pins on the nearest leaves
# ----------------------------------------------------------------------------

# A register file clock pin loads its leaf like ten flops. Each pin gets a
# leaf of its own, and that leaf's driver takes the size of the tree's root
# buffer, to avoid a slow edge at the flops that share it.
set root_master NULL
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_tree_cell [[[$iterm getInst] getMaster] getName]]} {
        set root_master [[$iterm getInst] getMaster]
      }
    }
  }
}

set used_nets {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [$net getName] ni $used_nets} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
  lappend used_nets [$best_net getName]
  set driver [[$best_net getFirstOutput] getInst]
  if {$root_master ne "NULL" && [[$driver getMaster] getWidth] < [$root_master getWidth]} {
    $driver swapMaster $root_master
  }
  utl::info FLW 132 "$inst_name/$mterm_name on [$best_net getName], driven by [[$driver getMaster] getName]"
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Case analysis holds scan_en constant, so repair leaves its tree alone,
# but its slew is still checked against the 160 ps limit. Lift the case
# analysis while the tree is repaired.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
