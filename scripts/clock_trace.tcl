# ============================================================================
# clock_trace.tcl
# Clock path of one register, with or without the driver
# ============================================================================

# Inputs as for clock_check.tcl, at the slow corner only. TRACE_PIN names the
# clock pin to trace. With TRACE_SLEW set (ps), the clock ports lose the
# SDC's driving cell and take that transition instead. Derates are removed,
# as in the timing models' clock tree paths.

proc need_file {path} {
    if {![file readable $path]} {
        puts "clock trace: cannot read $path"
        exit 2
    }
}

foreach library $::env(SLOW_LIB_FILES) {
    need_file $library
    read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    need_file $lef
    read_lef $lef
}
need_file $::env(CHECK_DEF)
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
need_file $::env(SDC_FILE)
read_sdc $::env(SDC_FILE)
need_file $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)

unset_timing_derate

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------

# A driving cell outranks set_input_transition, so the ports get an empty one.
if {[info exists ::env(TRACE_SLEW)] && $::env(TRACE_SLEW) ne ""} {
    foreach port {clk reg_clk} {
        sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall min_max
    }
    set_input_transition $::env(TRACE_SLEW) [get_ports {clk reg_clk}]
    puts "Clock ports driven at $::env(TRACE_SLEW) ps, no driving cell, no derate"
} else {
    puts "Clock ports driven by the SDC's driving cell, no derate"
}

# ----------------------------------------------------------------------------
# Path
# ----------------------------------------------------------------------------

set pin [get_pins -quiet $::env(TRACE_PIN)]
if {[llength $pin] != 1} {
    puts "clock trace: $::env(TRACE_PIN) matches [llength $pin] pins, not one"
    exit 2
}
puts "Rise arrival (early:late) at [get_full_name $pin]"
report_arrival -digits 2 $pin
report_checks -from $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
