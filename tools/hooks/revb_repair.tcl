# ============================================================================
# revb_repair.tcl : router repair for the revision B limits
# ============================================================================

# Sizing and added buffers only: no pin swaps, clones, removed buffers,
# rebuilt logic or moved cells. Case analysis on scan_en is lifted, so that
# the scan enable tree's edges are timed and the shift paths get hold
# repair along with the functional ones.

# SS sessions mend limits and setup, the FF session hold alone
if {$::env(REVB_STEP) eq "limits"} {
  set step_args [list -skip_hold]
} else {
  set step_args [list -skip_design]
}

unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds $::env(REVB_ROUNDS) {*}$step_args \
  -hold_margin $::env(REVB_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(REVB_SLEW_MARGIN)] \
  -repair_args [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp] \
  -hold_args [list -hold_missed_only -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again]
set_case_analysis 0 [get_ports scan_en]
