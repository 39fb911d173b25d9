# ============================================================================
# coupling.tcl
# laypnr hooks of the coupling stage (flow/coupling_eco.tcl)
# ============================================================================

# The stage's own steps are in flow/coupling_eco.tcl. What it needs of
# laypnr's own commands and messages is kept here: the extraction with
# coupling pairs, the repair's coupling check (its warning RSZ-9971), the
# coupling listing of a net, and trials that are kept or taken back. The
# stage defines fail before it sources this file.

# Extraction with coupling pairs, for the check and the listing
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -pairs
}

# Total coupling of a net in fF and its neighbours as {name fF} pairs, from
# report_net_couplings after an extraction with coupling pairs
proc coupling_neighbours {name} {
    with_output_to_variable text { report_net_couplings -digits 4 [get_nets -quiet $name] }
    set coupled 0.0
    set neighbours {}
    foreach line [split $text "\n"] {
        if {[regexp {^Net \S+: [0-9.]+ fF, coupled ([0-9.]+)} $line -> coupled]} {
            continue
        }
        if {[regexp {^\s+(\S+)\s+([0-9.]+)\s*$} $line -> other value]} {
            lappend neighbours [list [string map {\\ {}} $other] $value]
        }
    }
    list $coupled $neighbours
}

# The repair's coupling check. Its warning names only the worst net, so the
# check runs again after that net is given a strong buffer, until nothing is
# left. Every cell and net is held, so the repair itself changes nothing, and
# the outer trial takes the buffers out again. Taking the loads off instead
# hid nets further ahead, whose path to the pins it cut.
proc coupling_check {} {
    set block   [ord::get_db_block]
    set flagged {}
    set made    {}
    set count   ""
    set calls   0
    begin_trial
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    while {1} {
        if {[incr calls] > 500} {
            end_trial -undo
            fail "the repair's warning does not end after 500 calls"
        }
        begin_trial
        with_output_to_variable text { repair_design }
        end_trial -undo
        set line [lsearch -inline [split $text "\n"] {*RSZ-9971*}]
        if {$line eq ""} {
            break
        }
        if {![regexp {could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
                  $line -> number name figure]} {
            end_trial -undo
            fail "cannot read the repair's warning: $line"
        }
        if {$count eq ""} {
            set count $number
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            end_trial -undo
            fail "the repair's warning names $name, which is not in the design"
        }

        # A net named again, or one made here, loses its loads
        $net setDoNotTouch 0
        set driver [$net getFirstOutput]
        if {![dict exists $flagged $name] && ![dict exists $made $name]} {
            dict set flagged $name $figure
            if {$driver ne "NULL"} {
                [$driver getInst] setDoNotTouch 0
            }
            set cell [insert_buffer -buffer_cell $::env(COUPLING_BUFFER) -net [get_nets $name] \
                          -buffer_name coupling_check -net_name coupling_check_net]
            set_dont_touch $cell
            dict set made [[[sta::sta_to_db_inst $cell] getFirstOutput] getNet] getName] 1
            foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set made [[$iterm getNet] getName] 1
                }
            }
            dict unset made $name
        } else {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set inst [$iterm getInst]
                    $inst setDoNotTouch 0
                    $iterm disconnect
                    $inst setDoNotTouch 1
                }
            }
        }
        $net setDoNotTouch 1
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 1
        }
    }
    end_trial -undo
    if {$count ne "" && $count != [dict size $flagged]} {
        puts "Coupling check: the repair counts $count nets and named [dict size $flagged] of them"
    }
    return $flagged
}

# Trials around a step that may be taken back
proc trial_begin {} {
    begin_trial
}

proc trial_keep {} {
    end_trial -keep
}

proc trial_undo {} {
    end_trial -undo
}
