# ============================================================================
# write_netlist.tcl
# Netlist of a stage database without physical cells
# ============================================================================

read_db $::env(STAGE_DB)

# Taps and fillers have no signal pins and no function.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
