# ============================================================================
# pre_cts.tcl : clock wire model and register file clock pins
# ============================================================================

# Clock wires are estimated on M5, where the tree is routed, and not by the
# platform's average, which is nearly three times as resistive
set_wire_rc -clock -layer M5

# Register file clock pins leave the clock net while the tree is built, so
# that they are not given a macro tree of their own. They join the register
# tree again in the post-CTS hook.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_nets} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 130 "[llength $::macro_clock_pins] register file clock pins taken off the clock net"
