# ============================================================================
# engine_func.sdc : engine partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Scan is off in functional mode, so the scan enable is held low. test_mode
# is held as at the top, although nothing in the partition reads it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets, time outside the partition
# ----------------------------------------------------------------------------
set top_delay      650
set link_in_delay  820
set link_out_delay 800
set scan_delay     650

source [file join [file dirname [info script]] engine.sdc]
