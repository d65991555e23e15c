# ============================================================================
# write_def.tcl : DEF of one saved stage
# ============================================================================
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(DEF_OUT)/$::env(STAGE).def
