# ============================================================================
# revc.tcl : register file clock gates on the routed database
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set ::block [ord::get_db_block]
set ::db    [ord::get_db]
set block   $::block
set db      $::db

# The gates and new logic are placed and routed as one incremental edit
remove_fillers
source $::env(REVC_EDIT_OPEN_TCL)

# Revision B held the clock tree and the macros; they are freed for the edit
# and held again at the end
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}
utl::info FLW 170 "[llength $held_insts] cells and [llength $held_nets] nets held by revision B are freed"

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# Arrival of each register file clock pin as revision B left it, by the
# placement estimate that also sizes the gates below
estimate_parasitics -placement
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  utl::error FLW 171 "no register file in the database"
}

proc pin_arrival {inst mterm} {
  set arrival [get_property [get_pins "[$inst getName]/$mterm"] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 172 "no clock arrival at [$inst getName]/$mterm"
  }
  return $arrival
}

array set before {}
foreach macro $macros {
  foreach mterm {wclk rclk} {
    set before([$macro getName]/$mterm) [pin_arrival $macro $mterm]
  }
}

# Scan enable nets of the clock gates that revision A placed
set ::scan_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SE]
    lassign [$iterm getAvgXY] found x y
    lappend ::scan_nets [list [$iterm getNet] $x $y]
  }
}
if {![llength $::scan_nets]} {
  utl::error FLW 173 "no clock gate with a scan enable to share"
}

proc nearest_scan_net {x y} {
  set best NULL
  set best_distance inf
  foreach entry $::scan_nets {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

proc connect_pin {inst mterm net} {
  set iterm [$inst findITerm $mterm]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Merge read enables
# ----------------------------------------------------------------------------

# The run buffers are read only for a beat that fires with an ID in the
# bank. The terms are the D inputs of the pointer's lane registers, which
# load every cycle: lane_valid (fire, out of reset), lane_mask and lane_bank.
set ::cell_count 0
proc new_cell {master_name name inputs output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 174 "cannot create $name"
  }
  foreach {mterm net} $inputs {
    connect_pin $inst $mterm $net
  }
  connect_pin $inst Y $output
  incr ::cell_count
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    utl::error FLW 175 "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc d_net {register} {
  set inst [$::block findInst $register]
  if {$inst eq "NULL"} {
    utl::error FLW 176 "register $register not found"
  }
  return [[$inst findITerm D] getNet]
}

array set read_enable {}
set removed {}
if {[$block findInst {u_pointer.lane_valid$_DFF_P_}] ne "NULL"} {
  set valid [d_net {u_pointer.lane_valid$_DFF_P_}]
  lassign [[[$block findInst {u_pointer.lane_valid$_DFF_P_}] findITerm D] getAvgXY] found logic_x logic_y
  set logic_cells {}

  # Bank bits and their complements
  for {set lane 0} {$lane < 4} {incr lane} {
    set mask($lane) [d_net "u_pointer.lane_mask\\\[$lane\\\]\$_DFF_P_"]
    foreach bit {0 1} {
      set index [expr {2 * $lane + $bit}]
      set bank_bit($lane,$bit,1) [d_net "u_pointer.lane_bank\\\[$index\\\]\$_DFF_P_"]
      set bank_bit($lane,$bit,0) [new_net "u_pointer.g_read.lane_bank_n\\\[$index\\\]"]
      lappend logic_cells [new_cell INVx1_ASAP7_75t_R "u_pointer.g_read.bank_inverter\\\[$index\\\]" \
        [list A $bank_bit($lane,$bit,1)] $bank_bit($lane,$bit,0)]
    }
  }

  # Lane hits, their sum and the fire term of each bank
  for {set bank 0} {$bank < 4} {incr bank} {
    set prefix "u_pointer.g_read\\\[$bank\\\]"
    set hits {}
    for {set lane 0} {$lane < 4} {incr lane} {
      set hit [new_net "$prefix.lane_hit\\\[$lane\\\]"]
      lappend logic_cells [new_cell AND3x1_ASAP7_75t_R "$prefix.hit_gate\\\[$lane\\\]" \
        [list A $mask($lane) B $bank_bit($lane,1,[expr {($bank >> 1) & 1}]) C $bank_bit($lane,0,[expr {$bank & 1}])] $hit]
      lappend hits $hit
    }
    set any [new_net "$prefix.any_hit"]
    lappend logic_cells [new_cell OR4x1_ASAP7_75t_R "$prefix.any_gate" \
      [list A [lindex $hits 0] B [lindex $hits 1] C [lindex $hits 2] D [lindex $hits 3]] $any]
    set read_enable($bank) [new_net "u_pointer.read_enable\\\[$bank\\\]"]
    lappend logic_cells [new_cell AND2x2_ASAP7_75t_R "$prefix.read_gate" \
      [list A $valid B $any] $read_enable($bank)]
  }

  # The new cells start beside the lane registers
  foreach inst $logic_cells {
    $inst setLocation $logic_x $logic_y
    $inst setPlacementStatus PLACED
  }

  # The buffers' read enable pins leave the shared enable
  set old_nets {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set macro [$block findInst "g_buffer\\\[$bank\\\].u_buffer.u_macro"]
    if {$macro eq "NULL"} {
      utl::error FLW 177 "run buffer $bank not found"
    }
    set iterm [$macro findITerm ren_in]
    lappend old_nets [$iterm getNet]
    connect_pin $macro ren_in $read_enable($bank)
  }

  # Logic that drove only the shared enable is removed
  set pending [lsort -unique $old_nets]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
      continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} {
        incr outputs
      }
    }
    if {$outputs} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set pending [lsort -unique [concat $pending $inputs]]
  }
  utl::info FLW 178 "merge read enables: $::cell_count cells added, [llength $removed] cells of the shared enable removed"
  foreach entry $removed {
    utl::info FLW 179 "removed $entry"
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# One gate a port, at the macro's clock pin. Its clock is the net of the
# pin's own buffer, its enable the net on the port's enable pin.
set gates {}
foreach macro $macros {
  set wrapper [regsub {\.u_macro$} [$macro getName] {}]
  foreach {mterm enable_mterm gate clock_name} {wclk wen_in u_write_gate write_clk rclk ren_in u_read_gate read_clk} {
    set clock_iterm [$macro findITerm $mterm]
    set clock_net   [$clock_iterm getNet]
    set enable_net  [[$macro findITerm $enable_mterm] getNet]
    lassign [$clock_iterm getAvgXY] found pin_x pin_y

    set gated_net [new_net "$wrapper.$clock_name"]
    $gated_net setSigType CLOCK
    set inst [odb::dbInst_create $block [$db findMaster ICGx2_ASAP7_75t_R] "$wrapper.$gate.u_icg"]
    connect_pin $inst CLK $clock_net
    connect_pin $inst ENA $enable_net
    connect_pin $inst SE [nearest_scan_net $pin_x $pin_y]
    connect_pin $inst GCLK $gated_net
    connect_pin $macro $mterm $gated_net

    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus PLACED
    lappend gates [list $inst $macro $mterm [[$clock_net getFirstOutput] getInst]]
  }
}
global_connect

# Only the new cells and the resized clock buffers move, to the nearest
# free sites
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set moving {}
foreach entry $gates {
  lappend moving [lindex $entry 0] [lindex $entry 3]
}
if {[info exists logic_cells]} {
  lappend moving {*}$logic_cells
}
foreach inst $moving {
  $inst setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# Gate and driver sizes
# ----------------------------------------------------------------------------

# Each gate and the buffer ahead of it take the sizes that bring the clock
# pin nearest its revision B arrival, so the register files keep their
# place against the flops and no margin goes to the gate's delay.
estimate_parasitics -placement
set gate_sizes   [lmap name {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
                             ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
                             ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
                             ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
                             ICGx4DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL} {$db findMaster $name}]
set driver_sizes [lmap name $::env(REGFILE_CLOCK_CELLS) {$db findMaster $name}]
foreach entry $gates {
  lassign $entry gate macro mterm driver
  set target $before([$macro getName]/$mterm)
  set best_error inf
  foreach driver_size $driver_sizes {
    $driver swapMaster $driver_size
    foreach gate_size $gate_sizes {
      $gate swapMaster $gate_size
      set error [expr {abs([pin_arrival $macro $mterm] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $driver_size $gate_size]
      }
    }
  }
  lassign $best driver_size gate_size
  $driver swapMaster $driver_size
  $gate swapMaster $gate_size
  utl::info FLW 180 [format "%s/%s: %s and %s, arrival %.1f ps against %.1f ps before" \
    [$macro getName] $mterm [$driver_size getName] [$gate_size getName] \
    [pin_arrival $macro $mterm] $target]
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
utl::info FLW 181 "revision C: [llength $gates] clock gates added"

# ----------------------------------------------------------------------------
# Routing of the edit
# ----------------------------------------------------------------------------
source $::env(REVC_EDIT_ROUTE_TCL)

foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
write_verilog [file rootname $::env(ECO_OUTPUT)].v -remove_cells [find_physical_only_masters]
