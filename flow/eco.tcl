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

# Repairs here pick from the same cells as the flow's own stages.
set_dont_use $::env(DONT_USE_CELLS)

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
# Extracted timing and design rules
# ----------------------------------------------------------------------------

# Slew and capacitance are judged against the limit less the ECO margin, so
# that a pin just inside the limit on these parasitics is also repaired.
set drv_margin [expr {$::env(ECO_DRV_MARGIN) / 100.0}]

# The timer skips nets that a mode holds constant (scan_en, test_mode), while
# sign-off judges their slew too. Design rules are therefore judged and
# repaired with the mode's case analysis lifted, and timing with it in place.
set held {}
set sdc_file [open $::env(ECO_SDC)]
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+(.+)$} $line -> value pins]} {
        lappend held $value $pins
    }
}
close $sdc_file

proc lift_case_analysis {held} {
    foreach {value pins} $held { unset_case_analysis [uplevel #0 [list subst $pins]] }
}

proc hold_case_analysis {held} {
    foreach {value pins} $held { set_case_analysis $value [uplevel #0 [list subst $pins]] }
}

proc drv_state {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]
}

proc report_state {mode when setup hold drv} {
    lassign $drv slews caps slew_ratio cap_ratio
    puts [format "ECO %s: %s, setup %.1f ps, hold %.1f ps, slew misses %d (worst slack %.1f %%), cap misses %d (worst slack %.1f %%)" \
        $mode $when $setup $hold $slews [expr {100 * $slew_ratio}] $caps [expr {100 * $cap_ratio}]]
}

lassign [extracted_slack] setup_before hold_before
lift_case_analysis $held
set drv_before [drv_state]
hold_case_analysis $held
report_state $mode before $setup_before $hold_before $drv_before

set repair_drv [expr {[lindex $drv_before 2] < $drv_margin || [lindex $drv_before 3] < $drv_margin}]

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# A round only runs where a corner misses, so a clean route passes through.
if {$repair_drv || $setup_before < 0 || $hold_before < 0} {
    remove_fillers
    global_route -start_incremental

    # Design rules first, since their buffers and sizes move the slack that
    # the timing repairs then restore.
    if {$repair_drv} {
        lift_case_analysis $held
        repair_design -slew_margin $::env(ECO_DRV_MARGIN) -cap_margin $::env(ECO_DRV_MARGIN)
        hold_case_analysis $held
    }

    if {$setup_before < 0 || [worst_slack -max] < 0} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
    if {$hold_before < 0 || [worst_slack -min] < 0} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }
    detailed_placement

    # Every net whose pins were added or moved is routed again.
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect

    lassign [extracted_slack] setup_after hold_after
    lift_case_analysis $held
    set drv_after [drv_state]
    hold_case_analysis $held
    report_state $mode after $setup_after $hold_after $drv_after
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
