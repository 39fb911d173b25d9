# ============================================================================
# scan.tcl
# Scan flop selection shared by outline and swap
# ============================================================================

# Synchronizer stages and the reset synchronizer with its pipeline stay
# plain flops, so that no chain passes through a crossing or a reset path.
set ::plain_flop_patterns {*sync_stage1* *sync_stage2* *release_stage* *pipeline_stage*}

# SDFH twin of a DFFHQN master, same drive and flavour, or NULL.
proc scan_twin {master} {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
        return NULL
    }
    return [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
}

# Pairs of {instance twin} for every flop that joins a chain.
proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set plain 0
        foreach pattern $::plain_flop_patterns {
            if {[string match $pattern $name]} {
                set plain 1
            }
        }
        if {!$plain} {
            lappend found [list $inst $twin]
        }
    }
    return $found
}
