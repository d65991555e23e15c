# ============================================================================
# stitch.tcl : scan chains by location, per clock domain
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Follows a clock pin back through gates and buffers to its port
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# Scan inputs that drive nothing yet, and scan outputs that only a tie cell drives
proc scan_free_ports {block prefix direction} {
  set free {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "${prefix}\\\[*" $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$direction eq "INPUT"} {
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend free [list [scan_port_index $name] $bterm]
      }
    } else {
      set driver [expr {$net eq "NULL" ? "NULL" : [scan_net_driver $net]}]
      if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend free [list [scan_port_index $name] $bterm]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $free] {lindex $entry 1}]
}

proc scan_distance {inst box} {
  set cell [$inst getBBox]
  expr {abs(([$cell xMin] + [$cell xMax] - [$box xMin] - [$box xMax]) / 2) +
        abs(([$cell yMin] + [$cell yMax] - [$box yMin] - [$box yMax]) / 2)}
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Cuts the flops into equal strips by x, then snakes each strip by rows
proc scan_order {flops count row_height} {
  set placed [lmap inst $flops {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
  }]
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set rows {}
    foreach entry [lrange $placed $first $last] {
      lassign $entry x y inst
      dict lappend rows [expr {$y / $row_height}] [list $x $inst]
    }
    set order {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
      set members [lsort -integer -index 0 [dict get $rows $row]]
      if {$flip} {
        set members [lreverse $members]
      }
      lappend order {*}[lmap member $members {lindex $member 1}]
      set flip [expr {!$flip}]
    }
    lappend chains $order
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, so the last flop
# that is not one moves to the end
proc scan_fix_tail {chain not_last} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set banned 0
    foreach pattern $not_last {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 111 "every flop of a chain is a synchronizer first stage"
  }
  if {$index < $last} {
    set tail [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $tail
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# domains: {clock_port chain_count ..}, in the order in which the free scan
# ports are handed out
proc scan_stitch {domains not_last report_file} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]

  # Scan flops by clock domain
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend by_clock [scan_clock_root [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $domains $clock]} {
      utl::error FLW 112 "[llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
    }
  }

  set inputs [scan_free_ports $block scan_in INPUT]
  set outputs [scan_free_ports $block scan_out OUTPUT]
  set wanted [tcl::mathop::+ {*}[dict values $domains]]
  if {[llength $inputs] != $wanted || [llength $outputs] != $wanted} {
    utl::error FLW 113 "$wanted chains, but [llength $inputs] free scan inputs and [llength $outputs] free scan outputs"
  }

  set report [open $report_file w]
  puts $report [format "%-6s %-12s %-14s %-14s %6s  %s" chain clock scan_in scan_out flops last]
  set port 0
  dict for {clock count} $domains {
    if {![dict exists $by_clock $clock]} {
      utl::error FLW 114 "no scan flops on clock $clock"
    }
    foreach chain [scan_order [dict get $by_clock $clock] $count $row_height] {
      set in_term [lindex $inputs $port]
      set out_term [lindex $outputs $port]

      # The chain ends at the flop nearer its scan output pin
      set out_box [$out_term getBBox]
      if {[scan_distance [lindex $chain 0] $out_box] < [scan_distance [lindex $chain end] $out_box]} {
        set chain [lreverse $chain]
      }
      set chain [scan_fix_tail $chain $not_last]

      # Head of the chain
      set in_net [$in_term getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [$in_term getName]]
        $in_term connect $in_net
      }
      set previous $in_net
      foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [scan_output_net $block $inst]
      }

      # Tail of the chain takes over the scan output from its tie cell
      set old_net [$out_term getNet]
      if {$old_net ne "NULL"} {
        $out_term disconnect
        set driver [scan_net_driver $old_net]
        if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
          if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
      $out_term connect $previous

      puts $report [format "%-6d %-12s %-14s %-14s %6d  %s" $port $clock \
        [$in_term getName] [$out_term getName] [llength $chain] [[lindex $chain end] getName]]
      incr port
    }
  }
  close $report
  utl::info FLW 115 "scan stitch: $port chains, report in $report_file"
}
