# ============================================================================
# write_def.tcl
# DEF of a stage database for other tools
# ============================================================================

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
