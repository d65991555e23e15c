# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools/flow.mk
# in the environment.

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)

proc read_list {path} {
  set handle [open $path]
  set words [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $words {}]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)

# The first library fixes the units, and its Vt gives flops and clock buffers
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $::env(SYNTH_DONT_USE) $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_slang -top $top {*}[read_list $::env(SYNTH_FILE_LIST)]
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}

# Registers pair by name with the RTL, for the rtl check and eqcheck
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each scan output keeps its own tie cell, so that stitching can take it over
set_tie_cells -per_port

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
