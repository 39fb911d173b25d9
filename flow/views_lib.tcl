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

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name dfdiv $::env(VIEW_LIB)
