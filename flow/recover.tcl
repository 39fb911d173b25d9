# ============================================================================
# recover.tcl
# Power recovery on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc extract_all {} {
    set spef $::env(RESULTS_DIR)/5_route_recover.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Cells by threshold flavour, fill and physical cells aside
proc flavour_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {*FILLER*} [$master getName]] ||
            [string match {TAPCELL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc report_pass {when} {
    set counts [flavour_counts]
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set line [format "Recovery %s: SLVT %.1f %%, LVT %.1f %%, RVT %.1f %% of %d cells" $when \
        [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
        [expr {100.0 * [dict get $counts R] / $total}] $total]
    foreach corner $::env(CORNERS) {
        append line [format ", %s setup %.1f ps hold %.1f ps" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    puts $line
}

proc endpoint_histogram {when} {
    set within {10 0 20 0 50 0}
    set total 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e20} {
            continue
        }
        incr total
        foreach bound {10 20 50} {
            if {$slack < $bound} {
                dict incr within $bound
            }
        }
    }
    puts [format "Recovery %s: endpoints within 10 ps %d, 20 ps %d, 50 ps %d of %d" $when \
        [dict get $within 10] [dict get $within 20] [dict get $within 50] $total]
}

extract_all
report_pass before
endpoint_histogram before

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# Each pass gives the slack beyond the margin to power, swapping cells to a
# slower threshold flavour and down in size, then routes the changed nets
# and times both corners on new parasitics. Hold is repaired again only if
# a pass took it below zero.
remove_fillers
for {set pass 1} {$pass <= $::env(RECOVER_PASSES)} {incr pass} {
    global_route -start_incremental
    repair_timing -recover_power $::env(RECOVER_PERCENT) -setup_margin $::env(RECOVER_SETUP_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/recover_${pass}_drc.rpt -verbose 1
    extract_all
    report_pass "pass $pass"

    if {[worst_slack -min] < 0} {
        global_route -start_incremental
        repair_timing -hold -hold_margin $::env(RECOVER_HOLD_MARGIN)
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/recover_${pass}_hold_drc.rpt -verbose 1
        extract_all
        report_pass "pass $pass hold"
    }
}
endpoint_histogram after

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
