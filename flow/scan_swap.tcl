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
