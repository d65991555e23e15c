# ============================================================================
# pin_register_procs.tcl : pin register search and packing
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc pin_register_kind {inst} {
  if {[[$inst getMaster] isBlock]} {
    return block
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return register
  }
  return logic
}

proc pin_register_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# Signal nets on one side of a cell: its outputs, or its inputs
proc pin_register_nets {inst outputs} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] == $outputs &&
        [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Cells between a port and its registers. Buffers and inverters, such as
# those that timing-driven placement leaves, are followed to any depth, and
# at most max_gates gates. Returns {registers logic}.
proc pin_register_cone {bterm {max_gates 2}} {
  set registers {}
  set logic {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [list [$bterm getNet] 0]]
  while {[llength $pending] > 0 && [llength $logic] < 64} {
    set pending [lassign $pending entry]
    lassign $entry net gates
    foreach iterm [$net getITerms] {
      if {$input == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [pin_register_kind $inst] {
        register {
          if {$inst ni $registers} {
            lappend registers $inst
          }
        }
        logic {
          set depth [expr {$gates + ([pin_register_inputs $inst] > 1)}]
          if {$depth > $max_gates || $inst in $logic} {
            continue
          }
          lappend logic $inst
          foreach next [pin_register_nets $inst $input] {
            lappend pending [list $next $depth]
          }
        }
      }
    }
  }
  return [list $registers $logic]
}

# Buffers and inverters from a register toward a partition: forward from its
# outputs for an input pin, back from its data input for an output pin.
# Returns {cells partition_pins registers}.
proc pin_register_tail {inst from_input} {
  set cells {}
  set reached {}
  set registers {}
  if {$from_input} {
    set nets [pin_register_nets $inst 1]
  } else {
    set nets [list [[$inst findITerm D] getNet]]
  }
  while {[llength $nets] > 0 && [llength $cells] < 16} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$from_input == [$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      switch [pin_register_kind $cell] {
        block {
          lappend reached $iterm
        }
        register {
          if {$cell ne $inst && $cell ni $registers} {
            lappend registers $cell
          }
        }
        logic {
          if {[pin_register_inputs $cell] == 1 && $cell ni $cells} {
            lappend cells $cell
            lappend nets {*}[pin_register_nets $cell $from_input]
          }
        }
      }
    }
  }
  return [list $cells $reached $registers]
}

# ----------------------------------------------------------------------------
# Rows and packing
# ----------------------------------------------------------------------------
# Rows between two heights, nearest the first one first, with the x spans
# of the fixed cells (taps and blocks) in each and the row's distance from
# the first height
proc pin_register_rows {block near far} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= min($near, $far) && [$box yMax] <= max($near, $far)} {
      lappend rows [list [expr {abs([$box yMin] - $near)}] $row {}]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set index 0
    foreach entry $rows {
      set row_box [[lindex $entry 1] getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lset rows $index 2 end+1 [list [$box xMin] [$box xMax]]
      }
      incr index
    }
  }
  return [lmap entry $rows {list [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]}]
}

# First free site at or after the wanted x, or before it where the row ends
proc pin_register_slot {frontier wanted width row_box site intervals} {
  set origin [$row_box xMin]
  set x [expr {max($frontier, $wanted)}]
  set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $intervals {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set x $high
        set moved 1
      }
    }
  }
  if {$x + $width <= [$row_box xMax]} {
    return $x
  }

  set x [expr {min($wanted, [$row_box xMax] - $width)}]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $intervals {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + (($low - $width - $origin) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x >= $frontier} {
    return $x
  }
  return ""
}

# Cells are taken west to east, and each goes to the row where it lands
# nearest its target x, counting the row's own distance as well. No cell overlaps another. Returns the summed x offset.
proc pin_register_pack {targets rows} {
  set items {}
  dict for {inst xs} $targets {
    lappend items [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $inst]
  }
  set site [[[lindex $rows 0 0] getSite] getWidth]
  set frontier [lmap entry $rows {[[lindex $entry 0] getBBox] xMin}]
  set offset 0
  foreach item [lsort -integer -index 0 $items] {
    lassign $item target inst
    set width [[$inst getMaster] getWidth]
    set wanted [expr {$target - $width / 2}]
    set best ""
    set index 0
    foreach entry $rows {
      lassign $entry row intervals distance
      set x [pin_register_slot [lindex $frontier $index] $wanted $width [$row getBBox] $site $intervals]
      if {$x ne ""} {
        set cost [expr {abs($x - $wanted) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $index]
        }
      }
      incr index
    }
    if {$best eq ""} {
      utl::error FLW 133 "no room left in the channel for [$inst getName]"
    }
    lassign $best cost x index
    set row [lindex $rows $index 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset frontier $index [expr {$x + $width}]
    incr offset [expr {abs($x - $wanted)}]
  }
  return $offset
}
