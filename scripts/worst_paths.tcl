# ============================================================================
# worst_paths.tcl
# Worst setup or hold paths at one corner
# ============================================================================

package require json

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "worst paths: $message"
    exit 2
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

proc input_file {name} {
    if {[setting $name ""] eq ""} {
        fail "$name is not set"
    }
    need_file $::env($name)
    return $::env($name)
}

# Setup paths at the slow corner, hold paths at the fast one
set checks {slow max fast min}
set corner [setting PATHS_CORNER slow]
if {![dict exists $checks $corner]} {
    fail "PATHS_CORNER is $corner, not one of [dict keys $checks]"
}
set check [dict get $checks $corner]
set kind  [dict get {max setup min hold} $check]
set count [setting PATHS_COUNT 5]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Only the libraries of the one corner are read. The port budgets count
# from the register nearest the mean clock arrival over every corner that
# is loaded, so a second corner could move the reference and the port slacks.
foreach library $::env([string toupper $corner]_LIB_FILES) {
    need_file $library
    read_liberty $library
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    need_file $lef
    read_lef $lef
}
read_def [input_file CHECK_DEF]

# Parasitics come before the constraints, so that the reference register of
# the port budgets is chosen on the extracted clock tree.
read_spef [input_file CHECK_SPEF]

set ::clock_tree_built 1
read_sdc [input_file SDC_FILE]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Each group gives its worst endpoints, one path each, and the worst of all
# groups are kept, each endpoint once. Warnings land in the same text ahead
# of the JSON. Its times have four significant digits, so a stage that ends
# past 1 ns is good to about 1 ps.
with_output_to_variable text [list report_checks -path_delay $check -format json \
                                  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set start [string first "\{\"checks\"" $text]
if {$start < 0 || [catch {json::json2dict [string range $text $start end]} parsed]} {
    fail "no paths in the timer's report"
}
set ranked {}
foreach end [dict get $parsed checks] {
    lappend ranked [list [dict get $end slack] $end]
}
set ends {}
set seen {}
foreach entry [lsort -real -index 0 $ranked] {
    set end [lindex $entry 1]
    if {[llength $ends] < $count && ![dict exists $seen [dict get $end endpoint]]} {
        dict set seen [dict get $end endpoint] 1
        lappend ends $end
    }
}
if {[llength $ends] < $count} {
    fail "only [llength $ends] $kind paths, $count asked for"
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Clock latency at the register pin, from the clock edge
proc latency {end path} {
    if {![dict exists $end $path] || ![llength [dict get $end $path]]} {
        return ""
    }
    set points [dict get $end $path]
    expr {[ps [dict get [lindex $points end] arrival]] - [ps [dict get [lindex $points 0] arrival]]}
}

proc pin_loads {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {$pin eq ""} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc distance {from to} {
    if {![dict exists $from x] || ![dict exists $to x]} {
        return ""
    }
    expr {(abs([dict get $to x] - [dict get $from x]) + abs([dict get $to y] - [dict get $from y])) * 1e6}
}

# Stages of the data path as {kind delay label}. The first stage is the
# clock-to-output arc of the launching register, or the arrival at an
# input port (its budget and the driver set on it).
proc stages {end launch} {
    set points [dict get $end source_path]
    set first  [lindex $points 0]
    if {[dict get $first instance] eq ""} {
        set list [list [list port [ps [dict get $first arrival]] "[dict get $first pin] arrival"]]
    } else {
        set clock_pin [dict get [lindex [dict get $end source_clock_path] end] pin]
        set list [list [list cell [expr {[ps [dict get $first arrival]] - $launch}] \
                            "$clock_pin -> [file tail [dict get $first pin]] ([dict get $first cell])"]]
    }
    for {set index 1} {$index < [llength $points]} {incr index} {
        set from  [lindex $points [expr {$index - 1}]]
        set to    [lindex $points $index]
        set delay [expr {[ps [dict get $to arrival]] - [ps [dict get $from arrival]]}]
        if {[dict get $to instance] ne "" && [dict get $to instance] eq [dict get $from instance]} {
            lappend list [list cell $delay \
                              "[dict get $from pin] -> [file tail [dict get $to pin]] ([dict get $to cell])"]
        } else {
            set net   [expr {[dict exists $to net] ? [dict get $to net] : [dict get $from pin]}]
            set label "$net, [pin_loads [dict get $from pin]] loads"
            set length [distance $from $to]
            if {$length ne ""} {
                append label [format ", %.1f um" $length]
            }
            lappend list [list net $delay $label]
        }
    }
    return $list
}

# The largest stages until they make up half the data delay, four at most
proc dominant {stages total} {
    set kept {}
    set sum 0.0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {[llength $kept] == 4 || ($kept ne {} && $sum >= $total / 2)} {
            break
        }
        lappend kept $stage
        set sum [expr {$sum + [lindex $stage 1]}]
    }
    return $kept
}

proc share {part total} {
    expr {$total > 0 ? 100.0 * $part / $total : 0.0}
}

proc point_label {end side} {
    set points [dict get $end source_path]
    set point  [lindex $points [expr {$side eq "start" ? 0 : "end"}]]
    set name   [dict get $end [expr {$side eq "start" ? "startpoint" : "endpoint"}]]
    if {[dict get $point instance] eq ""} {
        return "$name ([expr {$side eq "start" ? "input" : "output"}] port)"
    }
    return "$name ([dict get $point cell])"
}

proc clock_label {end clock path} {
    if {![dict exists $end $clock]} {
        return none
    }
    set time [latency $end $path]
    if {$time eq ""} {
        return "[dict get $end $clock] at port"
    }
    format "%s %.1f ps" [dict get $end $clock] $time
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [setting PATHS_REPORT [file join [setting REPORTS_DIR .] worst_${kind}_$corner.txt]]
set mode   [lindex [split [file rootname [file tail $::env(SDC_FILE)]] _] end]
set lines  {}
lappend lines "Worst $kind paths, mode $mode, corner $corner"
lappend lines [format "%-11s %s" Layout $::env(CHECK_DEF)]
lappend lines [format "%-11s %s" Parasitics $::env(CHECK_SPEF)]
lappend lines [format "%-11s %s" Constraints $::env(SDC_FILE)]
lappend lines [format "%-11s %s" Paths "$count worst endpoints, one path each"]

set number 0
set summary {}
foreach end $ends {
    incr number
    set launch  [latency $end source_clock_path]
    set arrival [ps [dict get $end data_arrival_time]]
    set data    [expr {$launch eq "" ? $arrival : $arrival - $launch}]
    set list    [stages $end [expr {$launch eq "" ? 0.0 : $launch}]]
    set kept    [dominant $list $data]
    set carried [tcl::mathop::+ 0.0 {*}[lmap stage $kept { lindex $stage 1 }]]

    lappend lines ""
    lappend lines "Path $number"
    lappend lines [format "  %-9s %.1f ps" Slack [ps [dict get $end slack]]]
    lappend lines [format "  %-9s %s, %s" Group [dict get $end path_group] [dict get $end type]]
    lappend lines [format "  %-9s %s" Start [point_label $end start]]
    lappend lines [format "  %-9s %s" End [point_label $end end]]
    lappend lines [format "  %-9s %s" Launch [clock_label $end source_clock source_clock_path]]
    lappend lines [format "  %-9s %s" Capture [clock_label $end target_clock target_clock_path]]
    lappend lines [format "  %-9s %.1f ps" Pessimism [ps [dict get $end crpr]]]
    lappend lines [format "  %-9s %.1f ps" Margin [ps [dict get $end margin]]]
    lappend lines [format "  %-9s %.1f ps, %d stages, %d largest %.1f %%" Data $data [llength $list] \
                       [llength $kept] [share $carried $data]]
    foreach stage $kept {
        lassign $stage type delay label
        lappend lines [format "  %-9s %-4s %7.1f ps %5.1f %%  %s" Stage $type $delay [share $delay $data] $label]
    }
    lappend summary [format "%3d %8.1f  %s -> %s" $number [ps [dict get $end slack]] \
                         [dict get $end startpoint] [dict get $end endpoint]]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel

puts "Worst $kind paths at $corner (ps):"
puts [join $summary \n]
puts "Written to $report"
