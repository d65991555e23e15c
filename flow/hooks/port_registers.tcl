# ============================================================================
# port_registers.tcl : partition link registers placed beside their pins
# ============================================================================
source [file join [file dirname [info script]] pin_register_procs.tcl]

# The link budgets leave a partition about 90 ps between a pin and its
# register, once the late reference and the early capture clock are taken.
# Timing-driven placement pulled the merge's run input registers toward the
# buffers that they feed, up to 145 um from their pins, and 606 of its 1,112
# run inputs came within 20 ps of setup. The registers of the link ports are
# therefore held beside their pins during global placement, and released
# after it for the resizer and the legalizer.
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
  utl::info FLW 138 "port registers: [llength $fixed] cells released after global placement"
  source [file join [file dirname [info script]] post_global_place.tcl]
  return
}

# ----------------------------------------------------------------------------
# Registers of the link ports, by edge
# ----------------------------------------------------------------------------
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set band [expr {round($::env(PORT_REGISTER_BAND) * $dbu)}]

set south {}
set north {}
set ports 0
set unloaded 0
set bare {}
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $::env(PORT_REGISTER_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }

  # Run data fields that the merge does not read leave their ports unloaded
  if {[llength [[$bterm getNet] getITerms]] == 0} {
    incr unloaded
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    utl::error FLW 137 "link port [$bterm getName] is on neither the south nor the north edge"
  }
  incr ports
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [pin_register_cone $bterm $::env(PORT_REGISTER_GATES)] registers logic
  if {[llength $registers] == 0} {
    lappend bare [$bterm getName]
    continue
  }
  foreach inst [concat $logic $registers] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      dict lappend $edge $inst $pin_x
    }
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 132 "[llength $bare] link ports reach no register, such as [lrange $bare 0 3]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placed 0
set offset 0
foreach edge {south north} {
  set cells [set $edge]
  if {[dict size $cells] == 0} {
    continue
  }
  if {$edge eq "south"} {
    set rows [pin_register_rows $block [$core yMin] [expr {min([$core yMax], [$core yMin] + $band)}]]
  } else {
    set rows [pin_register_rows $block [$core yMax] [expr {max([$core yMin], [$core yMax] - $band)}]]
  }
  if {[llength $rows] == 0} {
    utl::error FLW 131 "no rows within the $edge band"
  }
  incr offset [pin_register_pack $cells $rows]
  incr placed [dict size $cells]
}
utl::info FLW 136 [format "port registers: %d link ports, %d unloaded, %d cells fixed beside them (mean x offset %.2f um)" \
  $ports $unloaded $placed [expr {$offset / double(max($placed, 1)) / $dbu}]]
