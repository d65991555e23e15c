# ============================================================================
# top.sdc : tracker top-level constraints common to every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock quality and limits
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_max_transition 110 [current_design]
set_max_transition 80  -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set bus_edge  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# core_clk: capture, order, alignment and raster
# ----------------------------------------------------------------------------
set capture_inputs [get_ports {cap*_valid cap*_last cap*_mask* cap*_tag* cap*_draw* cap*_inst* cap*_prim*}]
set_input_delay  {*}$core_edge -max $capture_delay $capture_inputs
set_input_delay  {*}$core_edge -min 0              $capture_inputs

set order_inputs [get_ports {ord_valid ord_engine* ord_tag*}]
set_input_delay  {*}$core_edge -max $order_delay $order_inputs
set_input_delay  {*}$core_edge -min 0            $order_inputs

set align_inputs [get_ports {aln_valid aln_mask*}]
set_input_delay  {*}$core_edge -max $align_delay $align_inputs
set_input_delay  {*}$core_edge -min 0            $align_inputs

set south_outputs [get_ports {cap*_ready ord_ready aln_ready ras_*}]
set_output_delay {*}$core_edge -max $south_delay $south_outputs
set_output_delay {*}$core_edge -min 0            $south_outputs

# ----------------------------------------------------------------------------
# hclk: AHB-Lite slave
# ----------------------------------------------------------------------------
# ahb_resetn is released on an hclk edge and used as a synchronous reset,
# so it is timed with the other AHB inputs
set bus_inputs [get_ports {ahb_resetn ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_input_delay  {*}$bus_edge -max $bus_delay $bus_inputs
set_input_delay  {*}$bus_edge -min 0          $bus_inputs

set bus_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* ahb_irq}]
set_output_delay {*}$bus_edge -max $bus_delay $bus_outputs
set_output_delay {*}$bus_edge -min 0          $bus_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain 23 runs on hclk, the others on core_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_edge -max $scan_in_delay  [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0               [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $scan_out_delay [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0               [get_ports $core_scan_out]

set_input_delay  {*}$bus_edge  -max $scan_in_delay  [get_ports {scan_in[23]}]
set_input_delay  {*}$bus_edge  -min 0               [get_ports {scan_in[23]}]
set_output_delay {*}$bus_edge  -max $scan_out_delay [get_ports {scan_out[23]}]
set_output_delay {*}$bus_edge  -min 0               [get_ports {scan_out[23]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Configuration goes to core_clk as a request and acknowledge handshake of a
# held register set. Every hclk to core_clk path is bounded to one core
# cycle, well inside the two-stage synchronizer latency, and hold is not
# checked because the data is stable when it is sampled.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Counter snapshots and the acknowledge come back to hclk the same way, so
# the paths from core_clk to hclk take the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
