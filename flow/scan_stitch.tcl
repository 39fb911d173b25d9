# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
    dict set register_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $register_flops [$inst getName]]} {
        lappend port_flops [list $x $y $inst]
    } else {
        lappend core_flops [list $x $y $inst]
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Chains 0 to 10 take columns of equal count from west to east. Each runs
# north up the west half of its column and back south down the east half,
# so both ends lie near the scan pins on the south edge.
proc column_order {flops} {
    set flops  [lsort -integer -index 0 $flops]
    set middle [expr {[llength $flops] / 2}]
    set up     [lsort -integer -index 1 [lrange $flops 0 [expr {$middle - 1}]]]
    set down   [lsort -integer -decreasing -index 1 [lrange $flops $middle end]]
    lmap entry [concat $up $down] { lindex $entry 2 }
}

set core_chains 11
set core_flops  [lsort -integer -index 0 $core_flops]
set chains      {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [column_order [lrange $core_flops $first $last]]
}
lappend chains [column_order $port_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {[ _ ] ""} $name]_pin]
        $bterm connect $net
    }
    return $net
}

# The flow buffered the ports before the chains existed, so each scan port
# gets its own buffer here, placed by its pin. An input port returns the
# net after its buffer, an output port is driven from the given net.
proc port_buffer {port_name {driver NULL}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name   [string map {[ _ ] ""} $port_name]_buffer
    set buffer [odb::dbInst_create $block $master $name]
    set outer  [port_net $port_name]

    if {$driver eq "NULL"} {
        set inner [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        set inner $outer
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $outer
    }

    set core [$block getCoreArea]
    set pin  [[$block findBTerm $port_name] getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x    [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED

    # Repair sees no timing on the scan inputs in functional mode and took
    # out ten of these buffers, so they are kept by dont_touch.
    $buffer setDoNotTouch 1
    return $inner
}

# The RTL ties each scan_out low. Its tie cell is freed here and removed
# once nothing else reads it.
set freed {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied   [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect

        # Synthesis may share one tie net among the ports and constant
        # register inputs. Such a net keeps its loads but loses the port's
        # name, so that no netlist shows it as a second driver of scan_out.
        if {![string match "scan_tie_low_*" [$tied getName]]} {
            $tied rename "scan_tie_low_$chain"
        }
        dict set freed [$tied getName] 1
    }

    set previous [port_buffer "scan_in\[$chain\]"]
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SI] connect $previous
        set output_pin [$flop findITerm QN]
        if {[$output_pin getNet] eq "NULL"} {
            $output_pin connect [odb::dbNet_create $block [$flop getName]_scan]
        }
        set previous [$output_pin getNet]
    }
    port_buffer "scan_out\[$chain\]" $previous
    puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}

foreach name [dict keys $freed] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst [lmap iterm [$net getITerms] { $iterm getInst }] {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# The port buffers came after the power grid, so their supply pins are
# joined to it here.
global_connect
