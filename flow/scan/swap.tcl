# ============================================================================
# swap.tcl : replace plain flops by their scan twins
# ============================================================================

# SDFH has only QN, like DFFHQN, so the data path keeps its polarity. The
# chains invert at every stage, which the shift simulation allows for.
proc scan_swap_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $scan_enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    utl::error FLW 101 "scan enable port $scan_enable_port has no net"
  }
  set enable_net [$enable_term getNet]

  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFF[HL]QNx([1-3])_ASAP7_75t_(R|L|SL)$} $cell -> drive vt]} {
      if {[string match DFF* $cell]} {
        lappend plain "[$inst getName] ($cell)"
      }
      continue
    }
    set edge [string index $cell 3]
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 102 "no scan twin for $cell"
    }

    # SDFH has more pins than DFFHQN, so the flop is made again under its name
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }

  if {[llength $plain] > 0} {
    utl::error FLW 104 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
  }
  utl::info FLW 105 "scan swap: $swapped flops replaced"
  return $swapped
}
