# =============================================================================
# pdn_partition.tcl : engine and merge grid, supply pins on M6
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
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::floorplan_grid(m5_width) \
  -spacing $::floorplan_grid(m5_spacing) -pitch $::floorplan_grid(m5_pitch) \
  -offset $::floorplan_grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $::floorplan_grid(m6_width) \
  -spacing $::floorplan_grid(m6_spacing) -pitch $::floorplan_grid(m6_pitch) \
  -offset $::floorplan_grid(m6_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------
# Their supply rails are horizontal M4 bars, joined by M5 straps of their own.
# The grid has no halo, so the core straps still reach the rows that the
# row halo leaves beside each macro. The straps stand at half the core pitch
# because a register file's current enters through the few vias near it, and
# at the core pitch the merge's buffers read 0.56% of static drop.
set regfiles {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeregfile_* $master] && $master ni $regfiles } {
    lappend regfiles $master
  }
}

define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfiles \
  -orient {R0 MY} -halo {0 0 0 0}

add_pdn_stripe -grid regfiles -layer M5 -width $::floorplan_grid(m5_width) \
  -spacing $::floorplan_grid(m5_spacing) -pitch $::floorplan_grid(m5_regfile_pitch) \
  -offset $::floorplan_grid(m5_offset)

add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
