# ============================================================================
# post_cts.tcl : register file clocks, port references, repair
# ============================================================================
set block [ord::get_db_block]

proc is_register {master} {
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}]
}

proc is_tree_cell {master} {
  return [expr {[string match {BUF*} $master] || [string match {INV*} $master]}]
}

# ----------------------------------------------------------------------------
# Leaf nets of the ungated register tree
# ----------------------------------------------------------------------------
set leaves {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[is_tree_cell $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[is_register $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 131 "no leaf net of the register tree was found"
}

# ----------------------------------------------------------------------------
# Register file clock pins beside the nearest leaves
# ----------------------------------------------------------------------------

# A register file clock pin loads a leaf like ten flops, and on a shared leaf
# it slowed the flops' edges past the 60 ps typical clock slew. Each pin gets
# its own buffer on the input net of the nearest leaf's driver, so no flop
# shares its edge. The buffer stands beside that driver and is strong enough
# to drive the wire to the pin: a twin of the leaf driver placed at the pin
# loaded the input net with that wire and clocked the register files up to
# 55 ps after the flops of the same branch.
set regfile_sizes [lmap name $::env(REGFILE_CLOCK_CELLS) {[ord::get_db] findMaster $name}]
set regfile_buffer_master [lindex $regfile_sizes end]
set regfile_buffers {}
set index 0
foreach pin $::macro_clock_pins {
  lassign $pin inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }

  set driver [[$best_net getFirstOutput] getInst]
  set master $regfile_buffer_master
  set parent NULL
  foreach driver_iterm [$driver getITerms] {
    if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
      set parent [$driver_iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_regfile_$index"]
  set net [odb::dbNet_create $block "clknet_regfile_$index"]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $parent
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  lassign [$driver getLocation] driver_x driver_y
  $buffer setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
  $buffer setPlacementStatus PLACED
  lappend regfile_buffers [list $buffer "$inst_name/$mterm_name"]
  incr index
}
global_connect

# Each buffer then takes the size that brings its pin nearest the flops'
# mean arrival. The wire to the pin differs from pin to pin, and with one
# size the merge's register files came 18 ps early to 35 ps late.
estimate_parasitics -placement
set total 0.0
set count 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {!$count} {
  utl::error FLW 134 "no flop clock arrival after the tree"
}
set flop_mean [expr {$total / $count}]
foreach entry $regfile_buffers {
  lassign $entry buffer pin_name
  set best_master ""
  set best_error inf
  foreach size $regfile_sizes {
    $buffer swapMaster $size
    set error [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $flop_mean)}]
    if {$error < $best_error} {
      set best_error $error
      set best_master $size
    }
  }
  $buffer swapMaster $best_master
  utl::info FLW 132 [format "%s on %s, %s, %.1f ps from the flops' mean of %.1f ps" \
    $pin_name [$buffer getName] [$best_master getName] $best_error $flop_mean]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The placement stage's port buffering passes over some ports, such as a scan
# output whose flop also drives logic. An output port must be driven by a
# buffer, an inverter or a register alone, and an input port may reach only
# such cells. Any other port gets a buffer beside its pin, and unread inputs
# are left bare.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set plain 1
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]] && ![is_register [$master getName]]} {
      set plain 0
    }
  }
  if {$plain && ([$bterm getIoType] eq "INPUT" || [llength $iterms] == 1)} {
    continue
  }

  # The port keeps its net, whose name the netlist writes as the port's, and
  # the cells inside move to the new net
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$index"]
  set inner_net [odb::dbNet_create $block "port_buffer_net_$index"]
  set input [$buffer findITerm A]
  set output [$buffer findITerm Y]
  foreach iterm [$net getITerms] {
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    $input connect $net
    $output connect $inner_net
  } else {
    $input connect $inner_net
    $output connect $net
  }
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 133 "[$bterm getName]: port_buffer_$index"
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Case analysis holds scan_en constant, so repair leaves its tree alone,
# but its slew is still checked against the 160 ps limit. Lift the case
# analysis while the tree is repaired.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# The kit's hold cells carry nearly twice a BUFx2's delay for each unit of
# area. The platform's ban on weak cells also bars them, so they are let in
# for this repair.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
