# ============================================================================
# merge.sdc : merge partition constraints common to both modes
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

# The order queue and prefetch buffers have a typical view only, so they take twice the derate
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late  1.10 $register_files

# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Order and alignment, from the top's south pin registers
set south_inputs [get_ports {ord_valid ord_engine* ord_tag* aln_valid aln_mask*}]
set_input_delay  {*}$core_edge -max $top_delay $south_inputs
set_input_delay  {*}$core_edge -min 0          $south_inputs
set_output_delay {*}$core_edge -max $top_delay [get_ports {ord_ready aln_ready}]
set_output_delay {*}$core_edge -min 0          [get_ports {ord_ready aln_ready}]

# Raster, to the top's south pin registers
set_output_delay {*}$core_edge -max $top_delay [get_ports ras_*]
set_output_delay {*}$core_edge -min 0          [get_ports ras_*]

# Reset and status, to and from top registers
set_input_delay  {*}$core_edge -max $top_delay [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0          [get_ports rst_n]
set_output_delay {*}$core_edge -max $top_delay [get_ports sts_*]
set_output_delay {*}$core_edge -min 0          [get_ports sts_*]

# The links between partitions hold each other to 30 ps after the clock at
# the pins, the launching side as an output hold requirement and the
# capturing side as its minimum input delay, so that the capturing side
# is not left to buffer a whole clock-to-output for hold.
set link_min_delay 30

# Runs and notices, straight from the engine partitions' registers
set run_inputs [get_ports run_*]
set_input_delay  {*}$core_edge -max $link_in_delay $run_inputs
set_input_delay  {*}$core_edge -min $link_min_delay $run_inputs

# Requests, straight to the engine partitions' registers
set request_outputs [get_ports req_*]
set_output_delay {*}$core_edge -max $link_out_delay $request_outputs
set_output_delay {*}$core_edge -min [expr {-$link_min_delay}] $request_outputs

# Scan chains
set_input_delay  {*}$core_edge -max $scan_delay [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0           [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0           [get_ports scan_out*]
