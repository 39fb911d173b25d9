# ============================================================================
# eco.tcl
# Timing ECO on the routed database, one mode a run
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(ECO_SDC)]]

define_process_corner -ext_model_index 0 X

proc extracted_slack {} {
    set spef $::env(RESULTS_DIR)/5_route_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    list [worst_slack -max] [worst_slack -min]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

lassign [extracted_slack] setup_before hold_before
puts [format "ECO %s: before, setup %.1f ps, hold %.1f ps" $mode $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# A round only runs where a corner misses, so a clean route passes through.
if {$setup_before < 0 || $hold_before < 0} {
    remove_fillers
    global_route -start_incremental

    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
    if {$hold_before < 0} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }
    detailed_placement

    # Every net whose pins were added or moved is routed again.
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect

    lassign [extracted_slack] setup_after hold_after
    puts [format "ECO %s: after, setup %.1f ps, hold %.1f ps" $mode $setup_after $hold_after]
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
