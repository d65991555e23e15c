# ============================================================================
# grt_repair.tcl : router repair on global routes, hold misses only
# ============================================================================

# Left alone, the stage's hold repair also pads ends that already meet the
# hold margin. At the top of run J14 it added 1,295 buffers, 2.8% of the
# cell area, after the worst end had come within 0.6 ps of the 10 ps margin.
rename ::repair_timing_helper ::repair_timing_stage
proc ::repair_timing_helper {args} {
  ::repair_timing_stage -hold_missed_only {*}$args
}
