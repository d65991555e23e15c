# ============================================================================
# top_shift.sdc : tracker top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]

# Shift mode selects the scan path of every flop and bypasses the reset synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
set capture_delay  5000
set order_delay    5000
set align_delay    5000
set south_delay    5000
set bus_delay      5000
set scan_in_delay  5000
set scan_out_delay 5000

source [file join [file dirname [info script]] top.sdc]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# test_mode selects the synchronizer bypass, but every flop takes its scan
# input in this mode, so core_rst_n reaches no timed endpoint here. The delay
# keeps the port synchronous, and the capture mode times the bypass.
set_input_delay {*}$core_edge -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0    [get_ports core_rst_n]
