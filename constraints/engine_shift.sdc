# ============================================================================
# engine_shift.sdc : engine partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Shift mode selects the scan path of every flop. test_mode is held as at
# the top, although nothing in the partition reads it.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets, time outside the partition
# ----------------------------------------------------------------------------
set top_delay      6500
set link_in_delay  8500
set link_out_delay 8000
set scan_delay     6500

source [file join [file dirname [info script]] engine.sdc]
