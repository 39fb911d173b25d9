# ============================================================================
# reset_paths.tcl
# Reset pins to the handshake outputs, through the clears
# ============================================================================

package require json

proc fail {message} {
    puts "reset paths: $message"
    puts "RESET PATHS FAILED (not checked)"
    exit 2
}

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name is not set or cannot be read"
    }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def [input_file CHECK_DEF]
read_spef [input_file CHECK_SPEF]
set ::clock_tree_built 1
read_sdc [input_file SDC_FILE]

# The timer leaves the arcs from an asynchronous clear or set to the output
# unused by default, so sign-off times the reset pins only through a gate of
# the test-mode bypass, whose arc case analysis keeps although test_mode at 0
# masks it. The path that works in mode func runs through the synchronizer's
# clear, and for rst_n to the register port also through the core reset
# flag's set.
set sta_preset_clear_arcs_enabled 1

# rst_n reaches reg_ack and reg_rdata only through the flag's set, so it
# gets the bound that reg_rst_n has in the SDC here.
set register_bound [expr {[get_property [get_clocks reg_clk] period] - 4000 - 26}]
set_max_delay $register_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {reg_ack reg_rdata*}]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

set failed 0
set pairs {rst_n issue_ready rst_n accept*/D rst_n issue_ready_reg*/D
           rst_n reg_ack rst_n reg_rdata* reg_rst_n reg_ack reg_rst_n reg_rdata*}
foreach {from to} $pairs {
    set ends [get_ports -quiet $to]
    if {![llength $ends]} {
        set ends [get_pins -quiet $to]
    }
    if {![llength $ends]} {
        fail "$to names no port or pin"
    }
    with_output_to_variable text [list report_checks -path_delay max -format json \
                                      -from [get_ports $from] -to $ends]
    set start [string first "\{\"checks\"" $text]
    if {$start < 0 || [catch {json::json2dict [string range $text $start end]} parsed]} {
        fail "no path from $from to $to"
    }
    set check [lindex [dict get $parsed checks] 0]
    set points [dict get $check source_path]
    set through {}
    foreach point $points {
        set pin [dict get $point pin]
        if {[regexp {release_stage|core_reset_seen} $pin]} {
            lappend through $pin
        }
    }
    set arrival  [ps [dict get [lindex $points end] arrival]]
    set slack    [ps [dict get $check slack]]
    set required [expr {$arrival + $slack}]
    set verdict  [expr {$slack >= 0 ? "pass" : "FAIL"}]
    if {$slack < 0} {
        incr failed
    }
    puts [format "%-4s %-9s to %-18s %7.1f ps, bound %7.1f ps, slack %+7.1f ps, through %s" \
              $verdict $from $to $arrival $required $slack [join $through " "]]
}

if {$failed} {
    puts "RESET PATHS FAILED ($failed of [expr {[llength $pairs] / 2}])"
    exit 1
}
puts "RESET PATHS PASSED"
