# ============================================================================
# pin_registers.tcl : south pin registers placed beside their pins
# ============================================================================
source [file join [file dirname [info script]] pin_register_procs.tcl]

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
