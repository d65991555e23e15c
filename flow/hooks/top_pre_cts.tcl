# ============================================================================
# top_pre_cts.tcl : clock wire model, partition clock pins off
# ============================================================================

# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Partition clock pins leave the clock net while the register tree is built.
# The post-CTS hook drives them from a branch of their own, timed against
# each partition's insertion delay, so the tree builder never balances them
# as macro sinks.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(TOP_CLOCK_PORT)] getNet]

set ::partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::partition_clock_pins {
  lassign $pin inst_name mterm_name
  [[$block findInst $inst_name] findITerm $mterm_name] disconnect
}
utl::info FLW 140 "[llength $::partition_clock_pins] partition clock pins taken off [$clock_net getName]"
