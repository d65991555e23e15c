# ============================================================================
# acceptance.tcl : hand-off views read as chip integration reads them
# ============================================================================
read_lef $::env(ACCEPT_TECH_LEF)
foreach lef $::env(ACCEPT_LEFS) {
  read_lef $lef
}
set corner $::env(ACCEPT_CORNER)
define_corners $corner
foreach library $::env(ACCEPT_LIBS) {
  read_liberty -corner $corner $library
}
foreach netlist $::env(ACCEPT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(ACCEPT_TOP)
set step $::env(ACCEPT_STEP)
set out [open $::env(ACCEPT_OUT) w]

# Worst slack of each port on paths launched and captured by one clock, and
# the endpoint of that path
proc port_slacks {out} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach side {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1]
        }
        foreach end $ends {
          set launch [get_property $end startpoint_clock]
          set capture [get_property $end endpoint_clock]
          if {$launch eq "" || $capture eq ""} {
            continue
          }
          if {[get_name $launch] eq $clock_name && [get_name $capture] eq $clock_name} {
            set endpoint [get_full_name [get_property $end endpoint]]
            puts $out [join [list $name $direction $clock_name $side [get_property $end slack] $endpoint] \t]
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist against the LEF
# ----------------------------------------------------------------------------
if {$step eq "netlist"} {
  set block [ord::get_db_block]
  set missing 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq "NULL"} {
      incr missing
    } else {
      dict incr masters [$master getName]
    }
  }
  puts $out "instances\t[llength [$block getInsts]]"
  puts $out "missing\t$missing"
  puts $out "masters\t[dict size $masters]"

  # The hand-off SDC on the netlist, every name found
  if {$::env(ACCEPT_SDC) ne ""} {
    read_sdc $::env(ACCEPT_SDC)
  }
}

# ----------------------------------------------------------------------------
# Port slack of the top's netlist with its parasitics
# ----------------------------------------------------------------------------
# The partitions enter by their timing models, as the top's own model was
# written. The budgets count from the clock at the block's pin, as in the
# model's session.
if {$step eq "flat"} {
  source $::env(ACCEPT_TIMER)
  read_spef $::env(ACCEPT_SPEF)
  read_sdc $::env(ACCEPT_SDC)
  read_spef $::env(ACCEPT_SPEF)
  port_slacks $out
}

# ----------------------------------------------------------------------------
# Port slack of the timing model
# ----------------------------------------------------------------------------
# The budgets count from the clock at the block's pin, and the clocks are
# propagated through the driving cells. The model's setup and hold arcs
# already carry the SDC's derates and its delay arcs do not, which is what
# the SDC's derates add here.
if {$step eq "model"} {
  source $::env(ACCEPT_TIMER)
  read_sdc $::env(ACCEPT_SDC)
  port_slacks $out
}
close $out
