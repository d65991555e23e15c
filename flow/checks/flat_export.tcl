# ============================================================================
# flat_export.tcl : netlist and parasitics of one level's database
# ============================================================================
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_db $::env(FLAT_DB)
source $::env(FLAT_PLATFORM)/setRC.tcl

write_verilog $::env(FLAT_NETLIST)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Only a routed database is extracted. A placed one gets the placement
# estimate, which the flat report marks as such.
switch $::env(FLAT_PARASITICS) {
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLAT_PLATFORM)/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  }
  global_route {
    estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF)
  }
  placement {
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  default {
    error "flat_export: unknown parasitics source $::env(FLAT_PARASITICS)"
  }
}
