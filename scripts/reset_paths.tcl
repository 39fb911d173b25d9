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
# unused by default, and the paths that work in mode func run through the
# synchronizers' clears and the core reset flag's set.
set sta_preset_clear_arcs_enabled 1

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc ends_of {name} {
    set ends [get_ports -quiet $name]
    if {![llength $ends]} {
        set ends [get_pins -quiet $name]
    }
    if {![llength $ends]} {
        fail "$name names no port or pin"
    }
    return $ends
}

# Worst path from a port to some ends as a dict, or an empty list when the
# timer finds none
proc worst_path {from ends} {
    with_output_to_variable text [list report_checks -path_delay max -format json \
                                      -from [get_ports $from] -to $ends]
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} {
        if {[string match "*No paths found*" $text]} {
            return {}
        }
        fail "unreadable report from $from: [string range $text 0 200]"
    }
    if {[catch {json::json2dict [string range $text $start end]} parsed]} {
        fail "unreadable report from $from: $parsed"
    }
    if {![llength [dict get $parsed checks]]} {
        return {}
    }
    return [lindex [dict get $parsed checks] 0]
}

set failed 0
set count  0

# ----------------------------------------------------------------------------
# rst_n to issue_ready
# ----------------------------------------------------------------------------

# The core reset span gates issue_ready and, through transfer, the D pins
# of accept and issue_ready_reg, each against the lead of the SDC. It also
# sets the register port's core reset flags, against the bound on
# asynchronous pins, which decides how close to a reg_clk edge a fall may
# come and still be seen at that edge.
foreach to {issue_ready accept*/D issue_ready_reg*/D u_regport.core_reset_*/SETN} {
    incr count
    set check [worst_path rst_n [ends_of $to]]
    if {![llength $check]} {
        fail "no path from rst_n to $to"
    }
    set points [dict get $check source_path]
    set through {}
    foreach point $points {
        set pin [dict get $point pin]
        if {[regexp {release_stage} $pin]} {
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
    puts [format "%-4s rst_n     to %-29s %7.1f ps, bound %7.1f ps, slack %+7.1f ps, through %s" \
              $verdict $to $arrival $required $slack [join $through " "]]
}

# ----------------------------------------------------------------------------
# Reset pins to the register port
# ----------------------------------------------------------------------------

# reg_ack and reg_rdata must come from flops of reg_clk alone in mode func,
# so that a reset pin that falls at any phase of reg_clk cannot change them
# apart. Every path from a reset pin to them is bounded here, so that the
# timer reports it, and any that it finds fails.
set register_ports [ends_of {reg_ack reg_rdata*}]
set_max_delay 100000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to $register_ports
foreach from {rst_n reg_rst_n} {
    incr count
    set check [worst_path $from $register_ports]
    if {![llength $check]} {
        puts [format "pass %-9s to %-29s no path" $from "reg_ack, reg_rdata"]
        continue
    }
    incr failed
    set points [dict get $check source_path]
    set through {}
    foreach point $points {
        set pin [dict get $point pin]
        if {[regexp {release_stage|core_reset|test_reset} $pin]} {
            lappend through $pin
        }
    }
    set arrival [ps [dict get [lindex $points end] arrival]]
    puts [format "FAIL %-9s to %-29s %7.1f ps, through %s" $from [dict get [lindex $points end] pin] \
              $arrival [join $through " "]]
}

if {$failed} {
    puts "RESET PATHS FAILED ($failed of $count)"
    exit 1
}
puts "RESET PATHS PASSED"
