# =============================================================================
# pdn_top.tcl : top grid, M7 straps over the partitions, M8 and M9 mesh
# =============================================================================
source $::env(FLOORPLAN_SETTINGS)

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set key [string tolower $layer]
  add_pdn_stripe -grid core -layer $layer -width $::floorplan_grid(${key}_width) \
    -spacing $::floorplan_grid(${key}_spacing) -pitch $::floorplan_grid(${key}_pitch) \
    -offset $::floorplan_grid(${key}_offset)
}

# Default via arrays above M6 break the cut spacing rules, hence the pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::floorplan_grid(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::floorplan_grid(m8_m9_cut_pitch)

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Their supply pins are the M6 straps, reached from the M7 straps above them.
# A partition's current leaves each pin within a micron or two of the M7
# straps, and at the core pitch the M6 between pin and strap held half of
# the top's drop at the merge. The straps over the partitions therefore
# stand at half the core pitch. Each master gets its own grid, with the
# pattern centred on it: the VSS and VDD straps of one pair stand 0.4 um
# either side of its centre line, where the drop analysis feeds each pin,
# and the mirrored engines get the same grid.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pair_centre [expr {($::floorplan_grid(m7_width) + $::floorplan_grid(m7_spacing)) / 2.0}]
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [string match sbt_* [$master getName]] && [$master getName] ni $partitions } {
    lappend partitions [$master getName]
    set half_width [expr {[$master getWidth] / double($dbu) / 2.0}]
    set offset [expr {fmod($half_width - $pair_centre, $::floorplan_grid(m7_partition_pitch))}]
    set grid "partition_[$master getName]"

    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [$master getName] \
      -orient {R0 MY} -halo {0 0 0 0}
    add_pdn_stripe -grid $grid -layer M7 -width $::floorplan_grid(m7_width) \
      -spacing $::floorplan_grid(m7_spacing) -pitch $::floorplan_grid(m7_partition_pitch) \
      -offset $offset
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $::floorplan_grid(m6_m7_cut_pitch)
    add_pdn_connect -grid $grid -layers {M7 M8}
  }
}
