# ============================================================================
# revb.tcl : revision B limits and hold on the routed database
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# The repair runs in sessions of one corner each: the limits at SS, hold at
# FF, then the limits at SS again for edges that the hold cells slowed. Port budgets count from the mean clock arrival, and a session
# with both corners loaded can take that reference right at one corner only
# (about 10 ps off at FF on the engine), which would pad ends that meet hold.
set step   $::env(REVB_STEP)
set corner [lindex $::env(CORNERS) 0]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fixed objects
# ----------------------------------------------------------------------------

# The clock tree stays as routed: its nets, their drivers and the clock
# gates are kept from sizing and buffering
set clock_nets 0
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr clock_cells
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr clock_cells
  }
}
utl::info FLW 151 "repair: $clock_nets clock nets and $clock_cells clock cells held"

# The register files and, at the top, the partitions keep their places
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Filler cells leave the rows for the repair and are laid again after it
remove_fillers

# Input ports that meet logic with no buffer between get one at their pin.
# The run inputs feed their registers directly, and a pin whose path needs
# no hold cell is left bare.
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] && ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare && [llength [$net getITerms]] > 0} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend port_buffers [list [$bterm getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
if {[llength $port_buffers]} {
  global_route -start_incremental
  foreach entry $port_buffers {
    lassign $entry port x y
    insert_buffer -net $port -buffer_cell $::env(REVB_PORT_BUFFER) -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_ports_drc.rpt
}
utl::info FLW 155 "repair: [llength $port_buffers] input ports buffered"

# Hold cells already placed can drive slow edges at SS. Resized to buffers
# they would lose the delay that holds their paths, so they stay, and
# repair buffers their loads instead. The kit's delay cells are barred again
# for new hold cells.
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr hold_cells
  }
}
utl::info FLW 154 "repair: $hold_cells delay cells kept"
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]

report_worst_slack -max
report_worst_slack -min
with_output_to_variable before {report_check_types -max_slew -max_capacitance -violators}
utl::info FLW 152 "repair, $step at $corner: [regexp -all {VIOLATED} $before] limit violations before repair"

source $::env(REVB_REPAIR_TCL)

report_worst_slack -max
report_worst_slack -min
with_output_to_variable after {report_check_types -max_slew -max_capacitance -violators}
utl::info FLW 153 "repair, $step at $corner: [regexp -all {VIOLATED} $after] limit violations after repair"

# ----------------------------------------------------------------------------
# Fillers and results
# ----------------------------------------------------------------------------
if {$::env(REVB_FILL)} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(ECO_OUTPUT)
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def [file rootname $::env(ECO_OUTPUT)].def
write_verilog [file rootname $::env(ECO_OUTPUT)].v -remove_cells [find_physical_only_masters]
