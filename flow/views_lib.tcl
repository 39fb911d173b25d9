# ============================================================================
# views_lib.tcl
# Liberty view of the final layout at one corner
# ============================================================================

# One corner's libraries per session, because OpenSTA's model writer gives
# every view the slow clock to output when several corners are loaded.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# In mode func the reset pins reach issue_ready through the synchronizer's
# clear, whose arc the timer leaves unused by default. Without it the model
# carried only the shorter path through the test-mode bypass.
set sta_preset_clear_arcs_enabled 1

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name dfdiv $::env(VIEW_LIB)
