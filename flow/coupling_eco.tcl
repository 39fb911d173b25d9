# ============================================================================
# coupling_eco.tcl
# Coupling repair of nets ahead of set and reset pins
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A net whose largest neighbour carries the given share of its coupling is
# spaced from its neighbours, and any other gets the buffer beside its driver.
set settings {
    COUPLING_BUFFER          BUFx12f_ASAP7_75t_R
    COUPLING_NEIGHBOUR_SHARE 0.3
    COUPLING_ROUNDS          3
}
foreach {name value} $settings {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $value
    }
}

proc fail {message} {
    error "Coupling ECO: $message"
}

# The repair's coupling check, the extraction with coupling pairs and the
# trials come from the layout tool's hooks.
source $::env(COUPLING_HOOKS)

# Length and checksum of a net's wire codes, to find nets whose wires moved
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set sum 0
    for {set index 0} {$index < [$wire length]} {incr index} {
        lassign [$wire getCoord $index] x y
        set sum [expr {(($sum * 31 + [$wire getOpcode $index]) * 31 + $x * 7 + $y) & 0xffffffff}]
    }
    list [$wire length] $sum
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc slacks {} {
    set result {}
    foreach corner $::env(CORNERS) {
        dict set result $corner [list [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    return $result
}

# The check on the extracted wires and on the global routes' estimate, which
# the repair of the patch saw. A net counts if either flags it, with its
# figures as {extracted estimated}, - where one names nothing.
proc judge {} {
    set routed [coupling_check]
    estimate_parasitics -global_routing
    set estimated [coupling_check]
    extract
    set result {}
    foreach name [lsort -unique [concat [dict keys $routed] [dict keys $estimated]]] {
        set pair {}
        foreach flags [list $routed $estimated] {
            if {[dict exists $flags $name]} {
                lappend pair [dict get $flags $name]
            } else {
                lappend pair -
            }
        }
        dict set result $name $pair
    }
    return $result
}

# Nets on asynchronous set and reset pins, and the logic ahead of them up to
# registers, blocks and ports
proc reset_nets {} {
    set stops {}
    foreach cell [all_registers -cells] {
        dict set stops [[sta::sta_to_db_inst $cell] getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set stops [$inst getName] 1
        }
    }
    set found {}
    set queue {}
    foreach pin [all_registers -async_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
            lappend queue $net
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [$net getName]
        if {[dict exists $found $name] || [$net isSpecial]} {
            continue
        }
        dict set found $name 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $stops [[$driver getInst] getName]]} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    dict keys $found
}

# Driver, length and couplings of a net, as the last extraction gave them
proc net_record {name} {
    set net    [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst       [$driver getInst]
        set driver_text "[$inst getName] ([[$inst getMaster] getName])"
    } elseif {[llength [$net getBTerms]]} {
        set driver_text "port [[lindex [$net getBTerms] 0] getName]"
    } else {
        set driver_text "none"
    }
    set wire   [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    set loads  0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }

    lassign [coupling_neighbours $name] coupled neighbours
    set neighbours [lsort -real -decreasing -index 1 $neighbours]
    set share [expr {$coupled > 0 && [llength $neighbours] ? [lindex $neighbours 0 1] / $coupled : 0.0}]
    dict create driver $driver_text length $length loads $loads coupled $coupled share $share \
        neighbours [lrange $neighbours 0 2]
}

proc place_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# 1. Routed database
# ----------------------------------------------------------------------------

read_db $::env(COUPLING_START)
set block [ord::get_db_block]

read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

extract
set slack_before [slacks]
dict for {corner values} $slack_before {
    puts [format "Coupling timing before, %-4s setup %7.1f ps, hold %6.1f ps" $corner {*}$values]
}

# Start state
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    dict set fill_masters $name 1
}
set start_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $fill_masters [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}
set start_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_wires [$net getName] [wire_signature $net]
    }
}

# Nets ahead of set and reset pins
set watched [lsort [reset_nets]]
set records_before {}
foreach name $watched {
    dict set records_before $name [net_record $name]
}
set flagged_before [judge]
foreach name [dict keys $flagged_before] {
    if {![dict exists $records_before $name]} {
        lappend watched $name
        dict set records_before $name [net_record $name]
    }
}
puts "Coupling check before: [llength $watched] nets ahead of set or reset pins,\
      [dict size $flagged_before] flagged"
dict for {name figures} $flagged_before {
    puts "Coupling check before: $name may move by [join $figures { and }] of the supply, extracted and estimated"
}

# ----------------------------------------------------------------------------
# 2. Repair rounds
# ----------------------------------------------------------------------------

create_ndr -name COUPLING_SPACE      -spacing *2
create_ndr -name COUPLING_SPACE_WIDE -spacing *4

set flagged     $flagged_before
set new_cells   {}
set buffered    {}
set ruled       {}
set cures       {}
set cleared     0
set round       0
set drc_report  $::env(REPORTS_DIR)/coupling_eco_drc.rpt

while {[dict size $flagged] && $round < $::env(COUPLING_ROUNDS)} {
    incr round
    global_route -start_incremental

    # Cures
    # A net whose coupling comes mostly from one neighbour is spaced, and any
    # other gets a strong buffer beside its driver. A net still flagged in a
    # later round gets a buffer if it has none, then the rule, then the wide
    # rule. Spacing alone moved the figure little on ASAP7, where much of the
    # coupling runs to the layers above and below.
    set touched {}
    set placed  {}
    dict for {name figure} $flagged {
        set net    [$block findNet $name]
        set record [net_record $name]
        set rule   [expr {[$net getNonDefaultRule] eq "NULL" ? "" : [[$net getNonDefaultRule] getName]}]
        if {$round == 1} {
            set cure [expr {[dict get $record share] >= $::env(COUPLING_NEIGHBOUR_SHARE) ? "space" : "buffer"}]
        } elseif {![dict exists $buffered $name] && [$net getFirstOutput] ne "NULL"} {
            set cure buffer
        } elseif {$rule eq ""} {
            set cure space
        } elseif {$rule eq "COUPLING_SPACE"} {
            set cure wide
        } else {
            fail "$name is still flagged after a buffer and the wide rule ([join $figure /] of the supply)"
        }

        switch $cure {
            space {
                assign_ndr -ndr COUPLING_SPACE -net $name
                dict set ruled $name COUPLING_SPACE
                lappend touched $name
            }
            wide {
                assign_ndr -ndr COUPLING_SPACE_WIDE -net $name
                dict set ruled $name COUPLING_SPACE_WIDE
                lappend touched $name
            }
            buffer {
                # The buffer stands beside the driver and takes every load, so
                # the long wire gets a strong driver. Where the driver is a
                # port or already such a buffer, it stands among the loads.
                set driver [$net getFirstOutput]
                set loads  [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
                if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne $::env(COUPLING_BUFFER)} {
                    lassign [place_of $driver] x y
                } else {
                    set x 0
                    set y 0
                    foreach iterm $loads {
                        lassign [place_of $iterm] load_x load_y
                        set x [expr {$x + $load_x / double([llength $loads])}]
                        set y [expr {$y + $load_y / double([llength $loads])}]
                    }
                }
                set cell [insert_buffer -buffer_cell $::env(COUPLING_BUFFER) -net [get_nets $name] \
                              -location [list [microns $x] [microns $y]] \
                              -buffer_name coupling_buffer -net_name coupling_net]
                set inst [sta::sta_to_db_inst $cell]
                set made [[$inst getFirstOutput] getNet]
                lappend new_cells $inst
                lappend placed [list $inst $x $y]
                dict set buffered $name [$inst getName]
                dict set buffered [$made getName] [$inst getName]
                lappend touched $name [$made getName]
            }
        }
        lappend cures [list $round $name $figure $cure [dict get $record share] [dict get $record length]]
        puts [format "Coupling round %d: %s (%s of the supply, largest neighbour %.0f %% of coupling, %.1f um) gets %s" \
                  $round $name [join $figure /] [expr {100 * [dict get $record share]}] [dict get $record length] $cure]
    }

    # Placement of new buffers
    # Fillers near each buffer give way, at first within twice its width in
    # the rows that touch it, and wider if the legalizer finds no room. Every
    # other cell is locked while the legalizer places the buffers.
    if {[llength $placed]} {
        set legal 0
        foreach reach {{2 0.5} {2 1.5} {4 2.5}} {
            lassign $reach reach_x reach_y
            trial_begin
            set removed 0
            foreach entry $placed {
                lassign $entry inst x y
                set span_x [expr {[[$inst getMaster] getWidth] * $reach_x}]
                set span_y [expr {[[$inst getMaster] getHeight] * $reach_y}]
                foreach other [$block getInsts] {
                    if {![dict exists $fill_masters [[$other getMaster] getName]]} {
                        continue
                    }
                    set box [$other getBBox]
                    if {[$box xMax] > $x - $span_x && [$box xMin] < $x + $span_x &&
                        [$box yMax] > $y - $span_y && [$box yMin] < $y + $span_y} {
                        odb::dbInst_destroy $other
                        incr removed
                    }
                }
            }
            set held {}
            foreach inst [$block getInsts] {
                if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend held $inst
                }
            }
            set legal [expr {![catch {detailed_placement} message]}]
            foreach inst $held {
                $inst setPlacementStatus PLACED
            }
            if {$legal} {
                trial_keep
                incr cleared $removed
                break
            }
            trial_undo
            puts "Coupling place, round $round: no room within [lindex $reach 0] widths, the window grows"
        }
        if {!$legal} {
            fail "the legalizer finds no room for the buffers of round $round: $message"
        }
    }

    # Routing
    # insert_buffer has already removed the wires of the nets that it split.
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    if {![file exists $drc_report]} {
        fail "the router wrote no $drc_report"
    }
    set report [open $drc_report]
    set lines  [lsearch -all -inline -not -regexp [split [read $report] "\n"] {^\s*$}]
    close $report
    set violations [llength [lsearch -all -inline -nocase -regexp $lines {violation}]]
    puts "Coupling route, round $round: $violations router violations"
    if {[llength $lines]} {
        fail "$drc_report is not empty ($violations violations)"
    }

    extract
    set flagged [judge]
    puts "Coupling check, round $round: [dict size $flagged] flagged"
}

if {[dict size $flagged]} {
    set names [lmap {name figure} $flagged { format "%s (%s)" $name [join $figure /] }]
    fail "after $round rounds switching neighbours can still flip [join $names {, }]"
}
puts "Coupling check after: no net ahead of a set or reset pin is flagged"

# ----------------------------------------------------------------------------
# 3. Fill and checks
# ----------------------------------------------------------------------------

set filled_before [llength [$block getInsts]]
filler_placement -prefix COUPLING_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
set filled [expr {[llength [$block getInsts]] - $filled_before}]
puts "Coupling fill: $cleared fillers cleared, $filled added"

# Cells of the start database
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    lassign [dict get $start_cells $name] x y orient master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        puts "Coupling: $name changed from $x $y $orient $master"
        incr changed
    }
}
if {$changed} {
    fail "$changed cells of the start database moved or changed"
}

# The router also moves wires of neighbours, which count here.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_wires $name] && [dict get $start_wires $name] ne [wire_signature $net]} {
        lappend rerouted $name
    }
}
puts "Coupling route: [llength $rerouted] nets of the start database rerouted,\
      [llength $new_cells] buffers added, [dict size $ruled] nets given a rule"

# Timing
set slack_after [slacks]
set missed {}
dict for {corner values} $slack_after {
    lassign $values setup hold
    puts [format "Coupling timing after, %-4s setup %7.1f ps, hold %6.1f ps" $corner $setup $hold]
    lassign [dict get $slack_before $corner] setup_before hold_before
    if {$setup < min(0, $setup_before) || $hold < min(0, $hold_before)} {
        lappend missed $corner
    }
}

# ----------------------------------------------------------------------------
# 4. Results
# ----------------------------------------------------------------------------

foreach name [reset_nets] {
    if {[lsearch -exact $watched $name] < 0} {
        lappend watched $name
    }
}

set report [open $::env(REPORTS_DIR)/coupling_eco.rpt w]
puts $report "Start      $::env(COUPLING_START)"
puts $report "Rounds     $round"
puts $report "Buffer     $::env(COUPLING_BUFFER)"
puts $report ""
puts $report "Timing (ps)    setup before  setup after  hold before  hold after"
foreach corner $::env(CORNERS) {
    lassign [dict get $slack_before $corner] setup_before hold_before
    lassign [dict get $slack_after $corner] setup_after hold_after
    puts $report [format "  %-12s %12.1f %12.1f %12.1f %11.1f" $corner $setup_before $setup_after $hold_before $hold_after]
}
puts $report ""
if {$round} {
    puts $report "Router violations: 0"
} else {
    puts $report "Router: not run, nothing flagged"
}
puts $report ""
puts $report "Nets ahead of set or reset pins: [llength $watched]"
puts $report "  Figures are fractions of the supply from the repair's warning, on extracted wires and"
puts $report "  on the global routes' estimate, - where it names nothing. Lengths are in um and"
puts $report "  capacitances in fF, before and after. Drivers and neighbours are those of the start."
puts $report [format "  %-36s %-52s %5s %7s %7s %7s %7s %9s %9s  %s" net driver loads length "" coupled "" figure "" \
                  "largest neighbours"]
foreach name $watched {
    set before [expr {[dict exists $records_before $name] ? [dict get $records_before $name] : {}}]
    set after  [expr {[$block findNet $name] ne "NULL" ? [net_record $name] : {}}]
    set record [expr {[llength $before] ? $before : $after}]
    set values {}
    foreach key {length coupled} {
        foreach side [list $before $after] {
            if {[llength $side]} {
                lappend values [format %.2f [dict get $side $key]]
            } else {
                lappend values -
            }
        }
    }
    foreach flags [list $flagged_before $flagged] {
        if {[dict exists $flags $name]} {
            lappend values [join [dict get $flags $name] /]
        } else {
            lappend values -
        }
    }
    set others [join [lmap pair [dict get $record neighbours] { format "%s %.3f" {*}$pair }] ", "]
    puts $report [format "  %-36s %-52s %5d %7s %7s %7s %7s %9s %9s  %s" $name [dict get $record driver] \
                      [dict get $record loads] {*}$values $others]
}
puts $report ""
puts $report "Cures: [llength $cures]"
foreach entry $cures {
    lassign $entry cure_round name figure cure share length
    puts $report [format "  round %d  %-36s %9s of the supply  %4.0f %% largest neighbour  %6.1f um  %s" \
                      $cure_round $name [join $figure /] [expr {100 * $share}] $length $cure]
}
puts $report ""
puts $report "Cells added: [llength $new_cells]"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "  %-36s %-24s %9.3f %9.3f  drives %s" [$inst getName] [[$inst getMaster] getName] \
                      [microns $x] [microns $y] [[[$inst getFirstOutput] getNet] getName]]
}
puts $report ""
puts $report "Nets given a rule: [dict size $ruled]"
dict for {name rule} $ruled {
    puts $report "  $name $rule"
}
puts $report ""
puts $report "Fillers cleared: $cleared, added: $filled"
puts $report ""
puts $report "Nets of the start database rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $report "  $name"
}
close $report

if {[llength $missed]} {
    fail "timing fails at [join $missed {, }], worse than the start"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
