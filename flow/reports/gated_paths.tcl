# ============================================================================
# gated_paths.tcl : register file clock arrival and port slack
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(GATED_SPEF)

set ::clock_tree_built 1
read_sdc $::env(GATED_SDC)
set block [ord::get_db_block]

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.1f $worst]
}

# ----------------------------------------------------------------------------
# Flop clock arrival
# ----------------------------------------------------------------------------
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
  utl::error FLW 190 "no flop clock arrival"
}

set out [open $::env(GATED_OUT) w]
puts $out [join {kind name value} \t]
puts $out [join [list flops mean_arrival [format %.1f [expr {$total / $count}]]] \t]

# ----------------------------------------------------------------------------
# Register file ports
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![$inst isBlock] || ![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set macro [string map {\\ {}} $name]
  foreach {port clock inputs} {write wclk {wen_in waddr_in* wdata_in*} read rclk {ren_in raddr_in*}} {
    set clock_pin [get_pins $name/$clock]
    puts $out [join [list arrival $macro/$clock [format %.1f [get_property $clock_pin arrival_max_rise]]] \t]
    set pins [get_pins [lmap pattern $inputs {string cat $name/$pattern}]]
    puts $out [join [list setup $macro/$port [worst $pins slack_max]] \t]
    puts $out [join [list hold $macro/$port [worst $pins slack_min]] \t]
  }
  set outputs [get_pins $name/rdata_out*]
  puts $out [join [list setup $macro/data [worst $outputs slack_max]] \t]
  puts $out [join [list hold $macro/data [worst $outputs slack_min]] \t]
}

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {u_(read|write)_gate} $name]} {
    continue
  }
  set gate [string map {\\ {}} $name]
  puts $out [join [list arrival $gate/CLK [format %.1f [get_property [get_pins $name/CLK] arrival_max_rise]]] \t]
  foreach pin {ENA SE} {
    puts $out [join [list setup $gate/$pin [worst [get_pins $name/$pin] slack_max]] \t]
    puts $out [join [list hold $gate/$pin [worst [get_pins $name/$pin] slack_min]] \t]
  }
}
close $out
