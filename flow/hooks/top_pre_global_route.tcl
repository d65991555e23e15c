# ============================================================================
# top_pre_global_route.tcl : long clock hops and early tree leaves
# ============================================================================
source [file join [file dirname [info script]] pre_global_route.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc midway_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc leaf_span {pins} {
  set low inf
  set high -inf
  foreach pin $pins {
    set arrival [midway_arrival $pin]
    if {$arrival ne ""} {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

proc leaf_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Long clock hops
# ----------------------------------------------------------------------------
# The tree builder can leave a hop across the die between two of its cells,
# as from the core to the south pin registers' branch, 150 um, which routed
# to an 85 ps edge against the 80 ps clock limit. A load of a clock net more
# than TOP_CLOCK_HOP (um) from its driver gets a repeater halfway.
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set hop [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$hop <= $::env(TOP_CLOCK_HOP)} {
      continue
    }
    set repeater [insert_buffer -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -buffer_cell $::env(TOP_HOP_CELL) \
      -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name clock_hop -net_name clknet_hop]
    [[$repeater findITerm Y] getNet] setSigType CLOCK
    incr repeaters
  }
}
detailed_placement
utl::info FLW 149 "long clock hops: $repeaters repeaters"

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# The tree builder balances the register tree on the M5 wire model. Run J1's
# tree had 17.7 ps of skew by that model, 25.5 ps by the platform's clock
# wire model, which this stage loads, and 39.1 ps routed at sign-off, with
# the late leaves of the south pin registers within 1 ps of the platform
# model. A leaf net with a register more than TOP_LEAF_SKEW before the
# latest register gets a buffer in front of its loads, of the TOP_LEAF_CELLS
# cell that brings its earliest register latest without taking any of its
# registers past the latest or slowing its worst edge. A leaf far below
# takes a second buffer in a second pass.
proc leaf_registers {clock} {
  set leaf_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [midway_arrival $pin] eq ""} {
      continue
    }
    dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $leaf_pins
}

estimate_parasitics -placement
set leaf_pins [leaf_registers $::env(TOP_CLOCK_PORT)]
set all_pins [concat {*}[dict values $leaf_pins]]
lassign [leaf_span $all_pins] earliest latest
set floor [expr {$latest - $::env(TOP_LEAF_SKEW)}]

set tried 0
set kept 0
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {net_name pins} [leaf_registers $::env(TOP_CLOCK_PORT)] {
    set early_pins [lmap pin $pins {
      if {[midway_arrival $pin] >= $floor} continue
      set pin
    }]
    if {![llength $early_pins]} {
      continue
    }
    incr tried
    set best ""
    set best_low [lindex [leaf_span $early_pins] 0]
    set slew [leaf_slew $pins]
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
    set delay [insert_buffer -load_pins $loads \
      -buffer_cell [lindex $::env(TOP_LEAF_CELLS) 0] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_leaf_delay -net_name clknet_leaf_delay]
    [[$delay findITerm Y] getNet] setSigType CLOCK
    foreach cell $::env(TOP_LEAF_CELLS) {
      $delay swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set low [lindex [leaf_span $early_pins] 0]
      if {[lindex [leaf_span $pins] 1] <= $latest && [leaf_slew $pins] <= $slew + 1.0 && $low > $best_low} {
        set best $cell
        set best_low $low
      }
    }
    if {$best eq ""} {
      remove_buffers [list [get_cells [$delay getName]]]
    } else {
      $delay swapMaster [[ord::get_db] findMaster $best]
      incr kept
    }
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 148 [format "leaf delays: %d of %d tries kept, registers from %.1f to %.1f ps, then %.1f to %.1f ps" \
  $kept $tried $earliest $latest {*}[leaf_span $all_pins]]

# ----------------------------------------------------------------------------
# Repair options
# ----------------------------------------------------------------------------
# The stage's own repair follows this hook, with the router's options for
# hold repair on global routes
if {[info exists ::env(ROUTER_GRT_TCL)]} {
  source $::env(ROUTER_GRT_TCL)
}
