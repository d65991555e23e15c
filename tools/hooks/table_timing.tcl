# ============================================================================
# table_timing.tcl : router timed by the cell tables alone
# ============================================================================
# The router adds a delay where several inputs of a gate switch together,
# which sign-off's timer does not. Views and acceptance are timed without it,
# so that they compare with sign-off arc by arc.
set_joint_inputs 0
