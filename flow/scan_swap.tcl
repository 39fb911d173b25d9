# ============================================================================
# scan_swap.tcl
# Replace DFFHQN flops with SDFH scan flops
# ============================================================================

source $::env(FLOW_DIR)/scan.tcl

set block       [ord::get_db_block]
set enable_net  [[$block findBTerm scan_en] getNet]

# The SDFH cells have two more pins than DFFHQN, so the master cannot be
# swapped in place: each flop is rebuilt under its own name, which keeps the
# register names for the equivalence check. SI stays open until stitching.
set swapped 0
foreach pair [scan_flops] {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH"

# ----------------------------------------------------------------------------
# Test enable of inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates that it infers low. In
# shift every gate must pass the clock, so each takes scan_en instead.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $enable_net} {
        $test_enable disconnect
        $test_enable connect $enable_net
        incr joined
    }
}

puts "Scan swap: $joined clock gates take scan_en as test enable"
