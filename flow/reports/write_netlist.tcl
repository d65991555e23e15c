# ============================================================================
# write_netlist.tcl : logical netlist of a stage, ports removed
# ============================================================================
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# Ports that the reference lacks, such as the scan outputs
foreach prefix $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "${prefix}\\\[*" [$bterm getName]] || [$bterm getName] eq $prefix} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST_OUT)
