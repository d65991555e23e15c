# ============================================================================
# pin_registers.tcl : south pin registers placed beside their pins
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
# at most two gates. Returns {registers logic}.
proc pin_register_cone {bterm} {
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
          if {$depth > 2 || $inst in $logic} {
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
# of the fixed cells (taps) in each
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
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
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
  return [lmap entry $rows {lrange $entry 1 2}]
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
# nearest its target x, counting each row climbed as a row height of
# distance. No cell overlaps another. Returns the summed x offset.
proc pin_register_pack {targets rows} {
  set items {}
  dict for {inst xs} $targets {
    lappend items [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $inst]
  }
  set site [[[lindex $rows 0 0] getSite] getWidth]
  set height [[[lindex $rows 0 0] getSite] getHeight]
  set frontier [lmap entry $rows {[[lindex $entry 0] getBBox] xMin}]
  set offset 0
  foreach item [lsort -integer -index 0 $items] {
    lassign $item target inst
    set width [[$inst getMaster] getWidth]
    set wanted [expr {$target - $width / 2}]
    set best ""
    set index 0
    foreach entry $rows {
      lassign $entry row intervals
      set x [pin_register_slot [lindex $frontier $index] $wanted $width [$row getBBox] $site $intervals]
      if {$x ne ""} {
        set cost [expr {abs($x - $wanted) + $index * $height}]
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

# ----------------------------------------------------------------------------
# After global placement
# ----------------------------------------------------------------------------
# The hook runs before and after global placement. The first pass fixes the
# pin registers and their inverters in the channels, so that placement and
# its timing-driven buffering work around them. The second pass releases
# them for the resizer and the legalizer, and stitches the scan chains.
set block [ord::get_db_block]

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
    lappend fixed $inst
  }
}
if {[llength $fixed] > 0} {
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 135 "pin registers: [llength $fixed] cells released after global placement"
  source [file join [file dirname [info script]] post_global_place.tcl]
  return
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
source $::env(FLOORPLAN_SETTINGS)

set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($::floorplan_halo * $dbu)}]

# The engine row is the lowest row of partitions, and the merge stands above it
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set row_bottom [tcl::mathfunc::min {*}[lmap entry $partitions {lindex $entry 0}]]
set row_top    $row_bottom
set upper      {}
foreach entry $partitions {
  lassign $entry low high
  if {$low == $row_bottom} {
    set row_top [expr {max($row_top, $high)}]
  }
}
foreach entry $partitions {
  if {[lindex $entry 0] > $row_top} {
    lappend upper [lindex $entry 0]
  }
}
if {[llength $upper] == 0} {
  utl::error FLW 131 "no partition above the engine row"
}

set south_rows [pin_register_rows $block [$core yMin] [expr {$row_bottom - $halo}]]
set mid_rows   [pin_register_rows $block [expr {$row_top + $halo}] \
                  [expr {[tcl::mathfunc::min {*}$upper] - $halo}]]
if {[llength $south_rows] == 0 || [llength $mid_rows] == 0} {
  utl::error FLW 131 "no rows in the south or mid channel"
}

# ----------------------------------------------------------------------------
# Registers and port cells of every south pin
# ----------------------------------------------------------------------------
set south {}
set sides {}
set ports 0
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] > [$die yMin]} {
    continue
  }
  incr ports
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [pin_register_cone $bterm] registers logic
  if {[llength $registers] == 0} {
    lappend bare [$bterm getName]
    continue
  }
  foreach inst [concat $logic $registers] {
    dict lappend south $inst $pin_x
  }
  foreach inst $registers {
    dict set sides $inst [expr {[$bterm getIoType] eq "INPUT"}]
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 132 "[llength $bare] south ports reach no register, such as [lrange $bare 0 3]"
}

# ----------------------------------------------------------------------------
# Cells toward the partitions
# ----------------------------------------------------------------------------
# The inverter behind a register goes with it and drives the wire to the
# partition. For a partition pin above the engine row (capture lanes 2 and
# 3) it goes to the mid channel straight above the register instead, so
# that the wire rises over the engine and runs along the mid channel.
#
# A capture input passes a retiming register on its way. Where its partition
# pin is above the engine row, that register and its inverter go to the mid
# channel at the point that splits the path into two equal halves, the rise
# counted into the first. Below the engine row they are left to placement.
set mid {}
set retimed 0
set rise [expr {$row_top - [$core yMin]}]
dict for {inst from_input} $sides {
  lassign [pin_register_tail $inst $from_input] cells reached registers
  set retime {}
  if {$from_input && [llength $reached] == 0 && [llength $registers] == 1} {
    set retime [lindex $registers 0]
    lassign [pin_register_tail $retime 1] retime_cells reached
  }
  set rises 0
  set far_x {}
  foreach iterm $reached {
    if {[[$iterm getBBox] yMin] >= $row_top - $halo} {
      set rises 1
      lassign [$iterm getAvgXY] found far_x far_y
    }
  }
  set pin_x [lindex [dict get $south $inst] 0]
  foreach cell $cells {
    if {[dict exists $south $cell] || [dict exists $mid $cell]} {
      continue
    }
    if {$rises} {
      dict set mid $cell [dict get $south $inst]
    } else {
      dict set south $cell [dict get $south $inst]
    }
  }
  if {$retime ne "" && $rises && ![dict exists $mid $retime]} {
    set distance [expr {abs($far_x - $pin_x)}]
    set step [expr {max(0, ($distance - $rise) / 2)}]
    set retime_x [expr {$far_x > $pin_x ? $pin_x + $step : $pin_x - $step}]
    foreach cell [concat [list $retime] $retime_cells] {
      if {![dict exists $mid $cell]} {
        dict set mid $cell [list $retime_x]
      }
    }
    incr retimed
  }
}

# Buffers are left to placement, which removes and rebuilds them
foreach targets {south mid} {
  dict for {inst xs} [set $targets] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict unset $targets $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set south_offset [pin_register_pack $south $south_rows]
pin_register_pack $mid $mid_rows

set highest [$core yMin]
dict for {inst xs} $south {
  set highest [expr {max($highest, [[$inst getBBox] yMax])}]
}
utl::info FLW 134 [format "pin registers: %d south ports, %d cells fixed beside them (mean x\
 offset %.2f um, up to %.2f um from the edge), %d cells in the mid channel, %d of them\
 retiming registers" \
  $ports [dict size $south] [expr {$south_offset / double(max([dict size $south], 1)) / $dbu}] \
  [expr {($highest - [$die yMin]) / double($dbu)}] [dict size $mid] $retimed]
