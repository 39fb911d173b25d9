# ============================================================================
# clock_check.tcl
# Insertion delay, skew, port spread and clock slew sweep
# ============================================================================

# Inputs come from the environment of the flow: TECH_LEF, SC_LEF,
# ADDITIONAL_LEFS, SLOW_LIB_FILES, FAST_LIB_FILES, SDC_FILE, and CHECK_DEF
# with CHECK_SPEF (or CHECK_DB, placement estimates, in the layout tool).
# CLOCK_WINDOW, CLOCK_SKEW and PORT_SPREAD override the limits, in ps.
# CLOCK_SLEWS and SLEW_WINDOW set the slews at the clock ports and the
# window that every flop and SRAM clock pin must meet at each of them, in ps.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc give_up {message} {
    puts "clock check: $message"
    puts "CLOCK CHECK FAILED"
    exit 2
}

proc need_file {path} {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}

proc need_times {name values count} {
    if {$count ne "" && [llength $values] != $count} {
        give_up "$name needs $count values in ps, not \"$values\""
    }
    if {![llength $values]} {
        give_up "$name is empty"
    }
    foreach value $values {
        if {![string is double -strict $value] || $value <= 0} {
            give_up "$name holds $value, which is no time in ps"
        }
    }
}

set window      [setting CLOCK_WINDOW {300 380}]
set skew        [setting CLOCK_SKEW   60]
set spread      [setting PORT_SPREAD  30]
set slews       [setting CLOCK_SLEWS  {10 30 50}]
set slew_window [setting SLEW_WINDOW  {305 375}]
set corners     {slow fast}

need_times CLOCK_SLEWS $slews ""
need_times SLEW_WINDOW $slew_window 2
if {[lindex $slew_window 0] >= [lindex $slew_window 1]} {
    give_up "SLEW_WINDOW \"$slew_window\" is empty"
}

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

# Early and late rise arrival at a clock pin, or "" where the clock does not
# reach it.
proc arrival_range {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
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

set ports       [port_registers]
set failed      0
set results     {}
set clock_sinks {}

foreach clock {clk reg_clk} {
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_gate $cell]} {
            continue
        }
        lappend sinks [list $pin [get_full_name $cell] [get_property $cell is_memory]]
    }
    if {![llength $sinks]} {
        give_up "$clock reaches no register"
    }
    dict set clock_sinks $clock $sinks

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

# ----------------------------------------------------------------------------
# Clock port slews
# ----------------------------------------------------------------------------

# Clock pin of every clock gate that the clock reaches, found by walking its
# nets from the port through each cell that passes it on.
proc clock_gates {clock} {
    set gates {}
    set nets  [get_nets $clock]
    if {![llength $nets]} {
        give_up "no net $clock"
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell    [get_cells -of_objects $pin]
                set outputs {}
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        lappend outputs $output
                    }
                }
                if {![llength $outputs]} {
                    continue
                }
                if {[get_property $cell is_clock_gate]} {
                    dict set gates [get_full_name $pin] $pin
                }
                foreach output $outputs {
                    lappend next [get_nets -of_objects $output]
                }
            }
        }
        set nets $next
    }
    return [dict values $gates]
}

set slew_sinks {}
foreach clock {clk reg_clk} {
    set sinks {}
    foreach sink [dict get $clock_sinks $clock] {
        set pin [lindex $sink 0]
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            lappend sinks [list $pin SRAM]
        } else {
            lappend sinks [list $pin flop]
        }
    }
    foreach pin [clock_gates $clock] {
        lappend sinks [list $pin gate]
    }
    dict set slew_sinks $clock $sinks
}

# The timer has no command to remove a driving cell, and a driving cell
# outranks set_input_transition, so each clock port gets an empty one.
foreach port {clk reg_clk} {
    if {[catch {sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall min_max} message]} {
        puts "clock check: driving cell of $port stays ($message)"
    }
}

# The window holds for the timing model, whose clock tree paths carry no
# derate and take the early arrival for the earliest sink and the late one
# for the latest.
unset_timing_derate

set slew_results  {}
set class_results {}
foreach slew $slews {
    set_input_transition $slew [get_ports {clk reg_clk}]

    # Slew at the ports
    set applied 1
    set seen_at {clk - reg_clk -}
    foreach port {clk reg_clk} {
        with_output_to_variable text [list report_slews -scenes slow -digits 3 [get_ports $port]]
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
            puts "clock check: unparsed slew at $port: [string trim $text]"
            set applied 0
            continue
        }
        set seen [list $rise_early $rise_late $fall_early $fall_late]
        dict set seen_at $port $rise_late
        foreach value $seen {
            if {abs($value - $slew) > 0.001} {
                puts "clock check: $port sees a slew of [join $seen /] ps, not $slew ps"
                set applied 0
                break
            }
        }
    }

    # Sink arrivals
    set class_times {flop {} gate {} SRAM {}}
    foreach clock {clk reg_clk} {
        set early_times {}
        set late_times  {}
        set missing 0
        foreach sink [dict get $slew_sinks $clock] {
            lassign $sink pin class
            set name  [get_full_name $pin]
            set range [arrival_range $pin $clock slow]
            if {$range eq ""} {
                puts "clock check: no rising $clock at $name ($slew ps)"
                incr missing
                continue
            }
            lassign $range early late
            dict lappend class_times $class [list $early $late $name $clock]
            if {$class eq "gate"} {
                continue
            }
            lappend early_times [list $early $name $class]
            lappend late_times  [list $late $name $class]
        }
        if {![llength $early_times]} {
            puts "clock check: $clock reaches no sink at $slew ps"
            set failed 1
            continue
        }
        lassign [lindex [lsort -real -index 0 $early_times] 0] earliest first_name first_class
        lassign [lindex [lsort -real -index 0 $late_times] end] latest  last_name  last_class

        set verdict ok
        if {$earliest < [lindex $slew_window 0] || $latest > [lindex $slew_window 1]} {
            set verdict "insertion outside [join $slew_window " to "]"
        }
        if {$missing} {
            set verdict "$missing sinks without arrival"
        }
        if {!$applied} {
            set verdict "slew not applied"
        }
        if {$verdict ne "ok"} {
            set failed 1
        }
        lappend slew_results [list $clock $slew [dict get $seen_at $clock] [llength $early_times] $earliest $latest \
                                  [expr {$latest - $earliest}] $verdict \
                                  "$first_name ($first_class)" "$last_name ($last_class)"]
    }

    # Sink classes. Gate clock pins come ahead of their own sinks and are
    # listed for the trace only.
    foreach class {flop SRAM gate} {
        set times [dict get $class_times $class]
        if {![llength $times]} {
            puts "clock check: no $class sink at $slew ps"
            set failed 1
            continue
        }
        lassign [lindex [lsort -real -index 0 $times] 0] earliest - first_name first_clock
        lassign [lindex [lsort -real -index 1 $times] end] - latest last_name last_clock
        lappend class_results [list $slew $class [llength $times] $earliest $latest \
                                   "$first_name ($first_clock)" "$last_name ($last_clock)"]
    }
}

# ----------------------------------------------------------------------------
# Slew report
# ----------------------------------------------------------------------------

puts ""
puts "Clock ports without driving cell, slow corner, no derate (earliest early, latest late arrival)"
puts $rule
puts [format "%-8s %9s %8s %6s %9s %9s %8s  %s" Clock "Slew (ps)" "At port" Sinks "Min (ps)" Max Skew Verdict]
puts $rule
foreach row $slew_results {
    lassign $row clock slew seen count earliest latest range verdict
    puts [format "%-8s %9s %8s %6d %9.1f %9.1f %8.1f  %s" \
              $clock $slew $seen $count $earliest $latest $range $verdict]
}
puts $rule
foreach row $slew_results {
    lassign $row clock slew - - - - - - first_name last_name
    puts "$clock $slew ps: earliest $first_name, latest $last_name"
}
puts $rule
puts [format "%-8s %9s %8s %6s %9s %9s" Class "Slew (ps)" "" Sinks "Min (ps)" Max]
puts $rule
foreach row $class_results {
    lassign $row slew class count earliest latest
    puts [format "%-8s %9s %8s %6d %9.1f %9.1f" $class $slew "" $count $earliest $latest]
}
puts $rule
foreach row $class_results {
    lassign $row slew class - - - first_name last_name
    puts "$class $slew ps: earliest $first_name, latest $last_name"
}
puts [format "Limits: every flop and SRAM clock pin within %s ps at slews of %s ps; gates listed only" \
          [join $slew_window " to "] [join $slews ", "]]

if {$failed} {
    puts "CLOCK CHECK FAILED"
    exit 1
}
puts "CLOCK CHECK PASSED"
