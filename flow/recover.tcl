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
set setup_before [worst_slack -max]

# ----------------------------------------------------------------------------
# Threshold passes
# ----------------------------------------------------------------------------

# Twin of a master in another threshold flavour, or NULL. The flavours share
# one footprint and pin geometry, so a swap needs no new routes.
proc flavour_twin {master flavour} {
    if {![regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$flavour" name]} {
        return NULL
    }
    [ord::get_db] findMaster $name
}

# The clock network keeps its cells, so that insertion delay and skew stay
# as built.
proc on_clock_network {inst} {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach pattern {clkbuf_* clkload* *clk_trunk_* sram_spine_* sram_feed_*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# rst_n reaches issue_ready through the synchronizer's clear, whose arc the
# timer leaves unused, so the slack of that path is not seen here. The cells
# between the reset pins or those registers and the handshake ports keep
# their flavour (the reset check times the paths on the final layout).
set reset_starts [concat [get_ports {rst_n reg_rst_n}] \
                      [get_pins -of_objects [get_cells {u_core_reset.release_stage* u_reg_reset.release_stage*}] \
                           -filter "direction == output"]]
set reset_reach [dict create]
foreach cell [get_fanout -from $reset_starts -flat -only_cells -trace_arcs all] {
    dict set reset_reach [get_full_name $cell] 1
}
set ::reset_cone [dict create]
foreach cell [get_fanin -to [get_ports {issue_ready reg_ack reg_rdata*}] -flat -only_cells -trace_arcs all] {
    if {[dict exists $reset_reach [get_full_name $cell]]} {
        dict set ::reset_cone [string map {\\ ""} [get_full_name $cell]] 1
    }
}
puts "Recovery: [dict size $::reset_cone] cells on the reset paths keep their flavour"

# Worst setup slack through a cell: at its outputs, and for a register at
# its data input too, since its setup time follows the flavour.
proc cell_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getMTerm] ne [[$inst getMaster] findMTerm D]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of one flavour are tried in order of falling slack. A swap stands if
# the slack through the cell stays at the margin or above, and is taken
# back otherwise. Each cell's first master is kept for the take-back below.
set ::first_master [dict create]

# Names as the timer's reports give them, without escapes
proc plain_name {name} {
    string map {\\ ""} $name
}

proc flavour_pass {from to margin} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [on_clock_network $inst] ||
            [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] ||
            [dict exists $::reset_cone [plain_name [$inst getName]]]} {
            continue
        }
        if {![string match *_ASAP7_75t_$from [$master getName]]} {
            continue
        }
        set twin [flavour_twin $master $to]
        if {$twin eq "NULL"} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack >= $margin} {
            lappend candidates [list $slack $inst $master $twin]
        }
    }

    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst master twin
        $inst swapMaster $twin
        if {[cell_slack $inst] < $margin} {
            $inst swapMaster $master
        } else {
            incr swapped
            set key [plain_name [$inst getName]]
            if {![dict exists $::first_master $key]} {
                dict set ::first_master $key [list $inst $master]
            }
        }
    }
    puts [format "Recovery %s to %s: %d of %d cells with %s ps in hand swapped" \
        $from $to $swapped [llength $candidates] $margin]
}

foreach {from to} {SL L L R} {
    flavour_pass $from $to $::env(RECOVER_SETUP_MARGIN)
    report_pass "after $from to $to"
}

# ----------------------------------------------------------------------------
# Take-back on the worst path
# ----------------------------------------------------------------------------

# A swap also moves loads that the cell's own slack does not see: a
# register's clock pin on its leaf, and its input pins on the driver. Worst
# setup can then end below the floor. The swaps on the worst path, its
# launch and capture registers included, are taken back until it holds; a
# path with none of its own takes back the swapped registers on the leaves
# of its two registers.
set setup_floor [expr {min($setup_before, $::env(RECOVER_SETUP_MARGIN)) - 1.0}]

proc take_back {name} {
    lassign [dict get $::first_master $name] inst master
    $inst swapMaster $master
    dict unset ::first_master $name
}

proc pattern_of {name} {
    string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc worst_path_cells {} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "Recovery found no setup path to take back"
    }
    set end [lindex $ends 0]
    set cells {}
    set clock_pins [list [get_property $end endpoint_clock_pin]]
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
            lappend cells [plain_name [get_full_name $cell]]
        }
    }
    if {[llength $cells]} {
        lappend clock_pins [get_pins -quiet [pattern_of "[lindex $cells 0]/CLK"]]
    }
    set leaves {}
    foreach pin $clock_pins {
        if {$pin eq "" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        lappend cells [plain_name [get_full_name $cell]]
        lappend leaves [get_nets -of_objects $pin]
    }
    list [lsort -unique $cells] [lsort -unique $leaves]
}

set taken 0
for {set round 0} {$round < 100 && [worst_slack -max] < $setup_floor} {incr round} {
    lassign [worst_path_cells] cells leaves
    set before $taken
    foreach name $cells {
        if {[dict exists $::first_master $name]} {
            take_back $name
            incr taken
        }
    }
    if {$taken == $before} {
        foreach leaf $leaves {
            foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
                set name [plain_name [get_full_name [get_cells -of_objects $pin]]]
                if {[dict exists $::first_master $name]} {
                    take_back $name
                    incr taken
                }
            }
        }
    }
    if {$taken == $before} {
        break
    }
}
puts [format "Recovery take-back: %d swaps taken back in %d rounds" $taken $round]
report_pass "after take-back"

# ----------------------------------------------------------------------------
# Slew guard
# ----------------------------------------------------------------------------

# A slower flavour also slows the edges that a cell drives, which the swaps
# above do not judge. A swap whose cell drives a pin over the slew limit,
# less the margin, is taken back. As in the ECO stage, the mode's case
# analysis is lifted while slews are read, because sign-off also judges the
# nets that it holds constant.
set held {}
set sdc_file [open $::env(RECOVER_SDC)]
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+(.+)$} $line -> value pins]} {
        lappend held $value $pins
    }
}
close $sdc_file

proc driven_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set pin [get_pins -quiet [plain_name "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
            if {$pin ne "" && [get_property $pin slew_max] > $worst} {
                set worst [get_property $pin slew_max]
            }
        }
    }
    return $worst
}

foreach {value pins} $held {
    unset_case_analysis [uplevel #0 [list subst $pins]]
}
set slew_limit [expr {[sta::max_slew_check_limit] * (1.0 - $::env(RECOVER_SLEW_MARGIN) / 100.0)}]
set slew_taken 0
for {set round 0} {$round < 5} {incr round} {
    set over {}
    dict for {name entry} $::first_master {
        if {[driven_slew [lindex $entry 0]] > $slew_limit} {
            lappend over $name
        }
    }
    if {![llength $over]} {
        break
    }
    foreach name $over {
        take_back $name
        incr slew_taken
    }
}
foreach {value pins} $held {
    set_case_analysis $value [uplevel #0 [list subst $pins]]
}
puts [format "Recovery slew guard: %d swaps taken back, limit %.1f ps" $slew_taken $slew_limit]
report_pass "after slew guard"

# Slower cells only delay the early paths through them, but the smaller
# input loads can speed up a neighbour. Hold is repaired again if it fell
# below zero, with new routes for the added cells.
if {[worst_slack -min] < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(RECOVER_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/recover_hold_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract_all
    report_pass "after hold repair"
}
endpoint_histogram after

# A swap stands only where the margin holds, so worst setup may not fall
# below the lesser of the margin and its value before recovery.
if {[worst_slack -max] < $setup_floor || [worst_slack -min] < 0} {
    error [format "Recovery left setup at %.1f ps (floor %.1f ps) and hold at %.1f ps" \
        [worst_slack -max] $setup_floor [worst_slack -min]]
}


orfs_write_db $::env(RESULTS_DIR)/5_route.odb
