# ============================================================================
# top_func.sdc : tracker top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]

# Scan is off in functional mode, so the scan enable and the reset bypass are held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# core_rst_n may change in any phase of core_clk. The two-stage synchronizer
# samples it as data and the reset acts at the third core_clk edge after the
# fall, so the pin must stay low for at least four rising core_clk edges with
# core_clk running. In this mode the pin reaches only the synchronizer's
# first stage. The zero input delay anchors the port for the timer, the path
# is bounded to one core cycle, and hold is not checked.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is held low in this mode, so every scan flop takes D: a value on
# scan_in is never captured and scan_out is never observed. Setup from and
# to these ports is not checked here. Hold stays checked, and the shift mode
# times the same paths at 100 MHz.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
