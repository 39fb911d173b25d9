# ============================================================================
# clock_check.tcl
# Insertion delay, skew and port-register spread
# ============================================================================

# Inputs come from the environment of the flow: TECH_LEF, SC_LEF,
# ADDITIONAL_LEFS, SLOW_LIB_FILES, FAST_LIB_FILES, SDC_FILE, and CHECK_DEF
# with CHECK_SPEF (or CHECK_DB, placement estimates, in the layout tool).
# CLOCK_WINDOW, CLOCK_SKEW and PORT_SPREAD override the limits, in ps.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "clock check: cannot read $path"
        exit 2
    }
}

set window  [setting CLOCK_WINDOW {300 380}]
set skew    [setting CLOCK_SKEW   60]
set spread  [setting PORT_SPREAD  30]
set corners {slow fast}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        need_file $library
        read_liberty -corner $corner $library
    }
}

if {[info exists ::env(CHECK_DB)]} {
    need_file $::env(CHECK_DB)
    read_db $::env(CHECK_DB)
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        need_file $lef
        read_lef $lef
    }
    need_file $::env(CHECK_DEF)
    read_def $::env(CHECK_DEF)
}

set ::clock_tree_built 1
need_file $::env(SDC_FILE)
read_sdc $::env(SDC_FILE)

if {[info exists ::env(CHECK_SPEF)]} {
    need_file $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rise arrival at a clock pin, midway between early and late, or "" where
# the clock does not reach it.
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# A clock gate passes the clock on, so it is no sink of the tree.
proc is_gate {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc port_registers {} {
    set inputs  [get_ports {issue_* kill reg_req reg_write reg_addr* reg_wdata*} -filter "direction == input"]
    set outputs [get_ports {issue_ready result_* reg_ack reg_rdata*}]
    set names {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
        set name [get_full_name $cell]
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    return $names
}

set ports   [port_registers]
set failed  0
set results {}

foreach clock {clk reg_clk} {
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_gate $cell]} {
            continue
        }
        lappend sinks [list $pin [get_full_name $cell] [get_property $cell is_macro]]
    }
    if {![llength $sinks]} {
        puts "clock check: $clock reaches no register"
        exit 2
    }

    foreach corner $corners {
        set times {}
        set flops {}
        set port_times {}
        set worst_port ""
        foreach sink $sinks {
            lassign $sink pin name macro
            set time [arrival $pin $clock $corner]
            if {$time eq ""} {
                puts "clock check: no rising $clock at [get_full_name $pin] ($corner)"
                set failed 1
                continue
            }
            lappend times [list $time $name]
            if {!$macro} {
                lappend flops $time
            }
            if {[dict exists $ports $name]} {
                lappend port_times [list $time $name]
            }
        }
        set times [lsort -real -index 0 $times]
        set listed [setting CLOCK_CHECK_LIST 0]
        if {$listed > 0} {
            foreach entry [concat [lrange $times 0 [expr {$listed - 1}]] [lrange $times end-[expr {$listed - 1}] end]] {
                puts [format "  %s %s %8.1f  %s" $clock $corner {*}$entry]
            }
            foreach entry [lrange [lsort -real -index 0 $port_times] 0 [expr {$listed - 1}]] {
                puts [format "  %s %s port %8.1f  %s" $clock $corner {*}$entry]
            }
            foreach entry [lrange [lsort -real -index 0 $port_times] end-[expr {$listed - 1}] end] {
                puts [format "  %s %s port %8.1f  %s" $clock $corner {*}$entry]
            }
        }
        lassign [lindex $times 0]   earliest first_name
        lassign [lindex $times end] latest   last_name
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]

        set port_gap 0.0
        foreach entry $port_times {
            lassign $entry time name
            if {abs($time - $mean) > $port_gap} {
                set port_gap   [expr {abs($time - $mean)}]
                set worst_port $name
            }
        }

        set verdict ok
        if {$latest - $earliest > $skew} {
            set verdict "skew over $skew"
        }
        if {$port_gap > $spread} {
            set verdict "port spread over $spread"
        }
        if {$corner eq "slow" && ($earliest < [lindex $window 0] || $latest > [lindex $window 1])} {
            set verdict "insertion outside $window"
        }
        if {$verdict ne "ok"} {
            set failed 1
        }
        lappend results [list $clock $corner [llength $times] [llength $port_times] \
                             $earliest $mean $latest [expr {$latest - $earliest}] $port_gap $verdict \
                             $first_name $last_name $worst_port]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rule [string repeat - 104]
puts $rule
puts [format "%-8s %-5s %6s %6s %9s %9s %9s %8s %8s  %s" \
          Clock Corner Sinks Ports "Min (ps)" "Mean" "Max" Skew Spread Verdict]
puts $rule
foreach row $results {
    lassign $row clock corner count port_count earliest mean latest range gap verdict
    puts [format "%-8s %-5s %6d %6d %9.1f %9.1f %9.1f %8.1f %8.1f  %s" \
              $clock $corner $count $port_count $earliest $mean $latest $range $gap $verdict]
}
puts $rule
foreach row $results {
    lassign $row clock corner - - - - - - - - first_name last_name worst_port
    puts "$clock $corner: earliest $first_name, latest $last_name, farthest port register $worst_port"
}
puts [format "Limits: insertion %s ps at slow, skew %s ps, port registers within %s ps of the mean" \
          [join $window " to "] $skew $spread]

if {$failed} {
    puts "CLOCK CHECK FAILED"
    exit 1
}
puts "CLOCK CHECK PASSED"
