# =============================================================================
# place_macros.tcl : macro slots, hold-buffer room and channel blockages
# =============================================================================
source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Slots by master
# -----------------------------------------------------------------------------
# Instances of one master take its slots in name order, so the k-th engine
# (u_engine0 first) always lands in the k-th slot.
set placed {}
foreach {master slots} $::floorplan_macros {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if { [llength $names] != [llength $slots] } {
    error "floorplan: [llength $names] instances of $master for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      error "floorplan: $name lies outside the core"
    }
    lappend placed $inst
  }
}

# -----------------------------------------------------------------------------
# Hold-buffer room beside the pin edge
# -----------------------------------------------------------------------------
# The fakeram inputs need about five hold buffers each. A soft blockage keeps
# global placement out of the strip beside the pin edge, and repair and the
# legalizer fill it later. A hard or partial one fails on the fixed taps.
proc clip_to_core { box core } {
  lassign $box x1 y1 x2 y2
  set x1 [expr { max($x1, [$core xMin]) }]
  set y1 [expr { max($y1, [$core yMin]) }]
  set x2 [expr { min($x2, [$core xMax]) }]
  set y2 [expr { min($y2, [$core yMax]) }]
  return [list $x1 $y1 $x2 $y2]
}

set halo  [expr { round($::floorplan_halo * $dbu) }]
set strip [expr { round($::floorplan_hold_strip * $dbu) }]
foreach inst $placed {
  if { [[$inst getMaster] getType] ne "BLOCK" || [string match sbt_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set room [list [expr { [$box xMin] - $halo - $strip }] [$box yMin] \
                   [expr { [$box xMin] - $halo }] [$box yMax]]
  } else {
    set room [list [expr { [$box xMax] + $halo }] [$box yMin] \
                   [expr { [$box xMax] + $halo + $strip }] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}[clip_to_core $room $core]]
  $blockage setSoft
}

# -----------------------------------------------------------------------------
# Narrow channels between macros
# -----------------------------------------------------------------------------
# A gap under the shortest tapped row is kept free of cells with a soft
# blockage, since its rows get no taps and its mouth crowds at global route.
set narrow [expr { round(14.0 * $dbu) }]
foreach first $placed {
  foreach second $placed {
    if { $first eq $second } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [expr { [$b xMin] - [$a xMax] }]
    set low [expr { max([$a yMin], [$b yMin]) }]
    set high [expr { min([$a yMax], [$b yMax]) }]
    if { $gap > 0 && $gap < $narrow && $high > $low } {
      set blockage [odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high]
      $blockage setSoft
      puts "floorplan: soft blockage between [$first getName] and [$second getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Narrow bands between a macro and the core edge
# -----------------------------------------------------------------------------
# A register file blocks M1 to M4, so wires past it run over it on the upper
# layers or through the band between it and the core edge. A band narrower
# than the shortest tapped row is kept free of cells, which would take its
# lower tracks for their own pins and nets.
foreach inst $placed {
  if { [[$inst getMaster] getType] ne "BLOCK" || [string match sbt_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach {low high} [list [$core yMin] [$box yMin] [$box yMax] [$core yMax]] {
    if { $high - $low > 0 && $high - $low < $narrow } {
      set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
      $blockage setSoft
      puts "floorplan: soft blockage beside [$inst getName] at the core edge"
    }
  }
}
