# ============================================================================
# scan_restitch.tcl
# Scan chains stitched again along the clock leaves
# ============================================================================

source $::env(FLOW_DIR)/scan.tcl

set block        [ord::get_db_block]
set core_chains  11
set chain_count  12
set longest      637
set order_file   [expr {[info exists ::env(SCAN_ORDER_FILE)] ? $::env(SCAN_ORDER_FILE)
                                                             : "$::env(RESULTS_DIR)/dfdiv_scan_chains.txt"}]

# ----------------------------------------------------------------------------
# Flops by clock and leaf
# ----------------------------------------------------------------------------

set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
    dict set register_flops [[sta::sta_to_db_inst $cell] getName] 1
}

proc leaf_net {flop} {
    [$flop findITerm CLK] getNet
}

set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pattern $::plain_flop_patterns {
        if {[string match $pattern [$inst getName]]} {
            error "scan flop [$inst getName] is a synchronizer or reset stage"
        }
    }
    lassign [$inst getLocation] x y
    if {[dict exists $register_flops [$inst getName]]} {
        lappend port_flops [list $x $y $inst]
    } else {
        lappend core_flops [list $x $y $inst]
    }
}

# ----------------------------------------------------------------------------
# Links as stitched
# ----------------------------------------------------------------------------

# The flop whose QN reaches a net, past any buffers, or NULL at a port.
proc source_flop {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

set links_before   0
set crossed_before 0
foreach entry [concat $core_flops $port_flops] {
    set flop     [lindex $entry 2]
    set previous [source_flop [[$flop findITerm SI] getNet]]
    if {$previous ne "NULL"} {
        incr links_before
        if {[leaf_net $previous] ne [leaf_net $flop]} {
            incr crossed_before
        }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centroid {flops} {
    set x 0.0
    set y 0.0
    foreach entry $flops {
        set x [expr {$x + [lindex $entry 0]}]
        set y [expr {$y + [lindex $entry 1]}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# Flops of one leaf, entered next to the given point, then nearest first.
proc leaf_path {flops x y} {
    set path {}
    while {[llength $flops] > 0} {
        set best     0
        set distance 1e18
        for {set index 0} {$index < [llength $flops]} {incr index} {
            lassign [lindex $flops $index] fx fy
            set here [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$here < $distance} {
                set best     $index
                set distance $here
            }
        }
        lassign [lindex $flops $best] x y
        lappend path [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }
    return $path
}

# Leaves go into columns of about equal flop count from west to east. Each
# column runs north up its west half and back south down its east half, so
# every column starts and ends by the scan pins on the south edge and the
# next column starts beside the last one's end.
proc leaf_order {flops columns x y} {
    set leaves {}
    foreach entry $flops {
        dict lappend leaves [leaf_net [lindex $entry 2]] $entry
    }
    set centres {}
    dict for {net members} $leaves {
        lappend centres [concat [centroid $members] [list $net [llength $members]]]
    }
    set centres [lsort -real -index 0 $centres]

    set total  [llength $flops]
    set before 0
    set groups [lrepeat $columns {}]
    foreach centre $centres {
        set size   [lindex $centre 3]
        set column [expr {min($columns - 1, int(($before + $size / 2.0) * $columns / $total))}]
        lset groups $column [concat [lindex $groups $column] [list $centre]]
        incr before $size
    }

    set path {}
    foreach group $groups {
        set middle [expr {[llength $group] / 2}]
        set up     [lsort -real -index 1 [lrange $group 0 [expr {$middle - 1}]]]
        set down   [lsort -real -decreasing -index 1 [lrange $group $middle end]]
        foreach centre [concat $up $down] {
            set leaf [leaf_path [dict get $leaves [lindex $centre 2]] $x $y]
            lassign [lindex $leaf end] x y
            set path [concat $path $leaf]
        }
    }
    lmap entry $path { lindex $entry 2 }
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_path [leaf_order $core_flops $core_chains {*}[port_location "scan_in\[0\]"]]
set chains    {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_path] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $core_path] / $core_chains - 1}]
    lappend chains [lrange $core_path $first $last]
}
lappend chains [leaf_order $port_flops 1 {*}[port_location "scan_in\[$core_chains\]"]]

foreach flops $chains {
    if {[llength $flops] > $longest} {
        error "a scan chain would hold [llength $flops] flops, more than $longest"
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Only SI pins and the scan_out buffers' inputs move. Every QN net still
# feeds exactly one link, so no other net gains or loses a load.
proc port_buffer {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        return [$iterm getInst]
    }
    error "$name has no buffer"
}

# The port buffers are dont_touch, which also locks their pins, so the flag
# is lifted for the move and set again.
proc relink {iterm net} {
    if {[$iterm getNet] eq $net} {
        return
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

set links_after   0
set crossed_after 0
set order [open $order_file w]
puts $order "# dfdiv scan chains in shift order, written by scan_restitch.tcl"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    puts $order ""
    # Every flop passes its data on inverted, so a chain of odd length
    # inverts from scan_in to scan_out.
    set polarity [expr {[llength $flops] % 2 ? "inverting" : "non-inverting"}]
    puts $order "chain $chain flops [llength $flops] $polarity"
    puts $order "scan_in\[$chain\]"

    set previous [[[port_buffer "scan_in\[$chain\]"] findITerm Y] getNet]
    set leaf     NULL
    foreach flop $flops {
        relink [$flop findITerm SI] $previous
        if {$leaf ne "NULL"} {
            incr links_after
            if {[leaf_net $flop] ne $leaf} {
                incr crossed_after
            }
        }
        set leaf     [leaf_net $flop]
        set previous [[$flop findITerm QN] getNet]

        # Names are written as the timer reports them, without the
        # database's escapes before the brackets.
        puts $order [string map {\\ ""} [$flop getName]]
    }
    relink [[port_buffer "scan_out\[$chain\]"] findITerm A] $previous

    puts $order "scan_out\[$chain\]"
    puts "Scan chain $chain: [llength $flops] flops"
}
close $order

puts "Scan links across leaves: $crossed_before of $links_before as stitched at placement, $crossed_after of $links_after now"
