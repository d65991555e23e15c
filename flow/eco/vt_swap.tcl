# ============================================================================
# vt_swap.tcl : routed setup misses mended by threshold swaps
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORT_DIR)/$::env(ECO_SPEF_STAGE)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# A cell on a missing path takes its SLVT twin, which has the same outline
# and pins, so no wire moves. A swap stands only if the endpoint gains and
# the design's worst hold slack does not fall below the margin.
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin  [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set block [ord::get_db_block]

proc worst_hold {} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

proc endpoint_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  return [$path_end slack]
}

proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master all stem flavor]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {[llength $twin] == 0} {
    return ""
  }
  return ${stem}SL
}

# ----------------------------------------------------------------------------
# Swaps, worst endpoint first
# ----------------------------------------------------------------------------
set swaps {}
set hold_floor [expr {min([worst_hold], $hold_margin)}]
set misses [find_timing_paths -path_delay max -group_path_count 200 -slack_max [sta::time_sta_ui $setup_margin]]
utl::info FLW 141 "threshold swaps: [llength $misses] endpoints below the setup margin, worst hold [format %.1f [expr {$hold_floor * 1e12}]] ps"
foreach path_end $misses {
  set end_pin [$path_end pin]
  set slack [endpoint_slack $end_pin]
  foreach point [$path_end points] {
    if {$slack >= $setup_margin} {
      break
    }
    set pin [$point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if {[$db_inst isBlock] || [$db_inst isDoNotTouch] || [string match *DFF* $master] || [string match SDF* $master] ||
        [string match ICG* $master] || [dict exists $swaps [$db_inst getName]]} {
      continue
    }
    set twin [slvt_twin $master]
    if {$twin eq ""} {
      continue
    }
    replace_cell $inst [get_lib_cells */$twin]
    set new_slack [endpoint_slack $end_pin]
    if {$new_slack > $slack && [worst_hold] >= $hold_floor} {
      dict set swaps [$db_inst getName] [list $master $twin]
      set slack $new_slack
    } else {
      replace_cell $inst [get_lib_cells */$master]
    }
  }

  # The register at the end takes its own twin last, whose setup time is
  # shorter. That also speeds up its launches, which the hold check covers.
  # An output port ends a path with no cell.
  set twin ""
  if {![$end_pin is_top_level_port]} {
    set inst [$end_pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    set twin [slvt_twin $master]
  }
  if {$twin ne "" && $slack < $setup_margin && ![$db_inst isBlock] && ![$db_inst isDoNotTouch]
      && ![string match ICG* $master] && ![dict exists $swaps [$db_inst getName]]} {
    replace_cell $inst [get_lib_cells */$twin]
    set new_slack [endpoint_slack $end_pin]
    if {$new_slack > $slack && [worst_hold] >= $hold_floor} {
      dict set swaps [$db_inst getName] [list $master $twin]
      set slack $new_slack
    } else {
      replace_cell $inst [get_lib_cells */$master]
    }
  }
  utl::info FLW 142 [format "%s: %.1f ps after swaps" [get_full_name $end_pin] [expr {$slack * 1e12}]]
}

# ----------------------------------------------------------------------------
# Transition misses
# ----------------------------------------------------------------------------

# Routed wires can slow an edge past the limit where repair judged it on
# estimates, as on one scan enable net of the merge (166 ps). The driver of
# each pin over the limit less the margin takes its SLVT twin, whose
# stronger drive sharpens the edge without moving a wire.
set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * 1e-12 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition [expr {$slew_limit * 1e12}] [current_design]
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slew_drivers {}
foreach line [split $slew_report \n] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex [regexp -inline {\S+} $line] 0]]
  if {![llength $pin]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set db_inst [sta::sta_to_db_inst [$driver instance]]
    if {![$db_inst isBlock]} {
      dict set slew_drivers [$db_inst getName] $driver
    }
  }
}
dict for {name driver} $slew_drivers {
  set db_inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$db_inst getMaster] getName]
  set twin [slvt_twin $master]
  if {$twin eq "" || [dict exists $swaps $name] || [$db_inst isDoNotTouch]} {
    utl::warn FLW 144 "$name ($master) drives a pin over the transition limit and has no twin to take or is held"
    continue
  }
  replace_cell [$driver instance] [get_lib_cells */$twin]
  dict set swaps $name [list $master $twin]
}
utl::info FLW 145 "transition: [dict size $slew_drivers] drivers of pins over [format %.1f [expr {$slew_limit * 1e12}]] ps"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set report [open $::env(ECO_REPORT) w]
dict for {name change} $swaps {
  puts $report "$name [lindex $change 0] [lindex $change 1]"
}
close $report
utl::info FLW 143 "threshold swaps: [dict size $swaps] cells, listed in $::env(ECO_REPORT)"

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
