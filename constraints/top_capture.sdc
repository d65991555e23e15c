# ============================================================================
# top_capture.sdc : tracker top level, scan capture mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]

# Capture pulses the functional clocks with every flop taking D, while the
# reset bypass stays selected as in shift
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
set capture_delay  450
set order_delay    400
set align_delay    500
set south_delay    550
set bus_delay      1100
set scan_in_delay  400
set scan_out_delay 550

source [file join [file dirname [info script]] top.sdc]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# The bypass takes core_rst_n straight to the reset pipeline registers
# (core_reset_n, engine_rst_n, merge_rst_n and enable_pipe), and the tester
# drives it as a synchronous input, so it is timed like the other north
# inputs for setup and hold, into the synchronizer's first stage as well.
set reset_delay 400
set_input_delay {*}$core_edge -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0            [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is held low in this mode, so every scan flop takes D: a value on
# scan_in is never captured and scan_out is not observed until the next
# shift. Setup from and to these ports is not checked here. Hold stays
# checked, and the shift mode times the same paths at 100 MHz.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
