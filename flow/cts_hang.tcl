# ============================================================================
# cts_hang.tcl
# Clock pins moved to the tree net nearest the mean
# ============================================================================

set hang_radius    $::env(CLOCK_HANG_RADIUS)
set hang_tolerance $::env(CLOCK_HANG_TOLERANCE)
set hang_corners   {slow fast}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rise arrival at a pin, midway between early and late.
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# {corner arrival} at the output of a net's driver.
proc net_arrival {net corners} {
    set driver [net_driver $net]
    set found {}
    foreach corner $corners {
        dict set found $corner [rise_arrival [sta_pin $driver] $corner]
    }
    return $found
}

proc iterm_centre {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set master [[$iterm getInst] getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# ----------------------------------------------------------------------------
# Mean of each clock
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set hang_means {}
foreach clock {clk reg_clk} {
    foreach corner $hang_corners {
        set total 0.0
        set count 0
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_memory]} {
                continue
            }
            set time [rise_arrival $pin $corner]
            if {$time ne ""} {
                set total [expr {$total + $time}]
                incr count
            }
        }
        dict set hang_means $clock $corner [expr {$total / $count}]
    }
}

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------

# The gate or pin that a clock net comes from, past the buffers of the
# trunk and the tree. A pin may only move between nets of one source: a net
# behind another clock gate carries another enable.
proc net_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Nets driven by the tree builder's buffers, with their source and their
# pins' places.
proc tree_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set places [lmap iterm [$net getITerms] { iterm_centre $iterm }]
        lappend nets [list $net [net_source $net] $places]
    }
    return $nets
}

proc distance {point places} {
    lassign $point x y
    set best 1e12
    foreach place $places {
        lassign $place px py
        set best [expr {min($best, abs($x - $px) + abs($y - $py))}]
    }
    return $best
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# Moves a clock pin (iterm) whose sink arrives at sink_pin to the tree net
# that puts it nearest the mean of its clock at both corners, if that gains
# over a ps. The pin is taken to keep the delay that it has now behind its
# net's driver, so nets are compared by their drivers' arrivals.
proc hang {iterm sink_pin clock nets} {
    upvar hang_means means hang_radius radius hang_corners corners
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set here   [$iterm getNet]
    set before [net_arrival $here $corners]
    set offset {}
    set worst  0.0
    foreach corner $corners {
        set time [rise_arrival $sink_pin $corner]
        dict set offset $corner [expr {$time - [dict get $before $corner]}]
        set worst [expr {max($worst, abs($time - [dict get $means $clock $corner]))}]
    }

    set point  [iterm_centre $iterm]
    set source [net_source $here]
    set best_net  NULL
    set best_miss $worst
    foreach entry $nets {
        lassign $entry net net_from places
        if {$net eq $here || $net_from ne $source || [distance $point $places] > $radius * $dbu} {
            continue
        }
        set arrival [net_arrival $net $corners]
        set miss 0.0
        foreach corner $corners {
            set time [expr {[dict get $arrival $corner] + [dict get $offset $corner]}]
            set miss [expr {max($miss, abs($time - [dict get $means $clock $corner]))}]
        }
        if {$miss < $best_miss - 1.0} {
            set best_miss $miss
            set best_net  $net
        }
    }
    if {$best_net ne "NULL"} {
        $iterm disconnect
        $iterm connect $best_net
        estimate_parasitics -placement
    }
    return [list $worst $best_miss]
}

set nets [tree_nets]

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# The SRAM gates lie along the whole north row, and each gate with its SRAM
# pin adds about 60 ps. Hung on the tree one by one, ten of them crowded onto
# one net, whose leaves then came last of the whole tree. Each half of the
# row now gets a spine buffer for its six gates. A feed buffer next to the
# driver of a tree net drives the spine, so the tree sees one pin, and the
# net is the one that brings the half's SRAMs nearest the mean.
proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Largest distance of the SRAM pins from the mean of clk at both corners
proc sram_miss {pins} {
    upvar hang_means means hang_corners corners
    set miss 0.0
    foreach corner $corners {
        foreach pin $pins {
            set miss [expr {max($miss, abs([rise_arrival $pin $corner] - [dict get $means clk $corner]))}]
        }
    }
    return $miss
}

proc feed_from {feed net} {
    set input [$feed findITerm A]
    $input disconnect
    $input connect $net
    lassign [[[net_driver $net] getInst] getLocation] x y
    place_at $feed $x $y
    estimate_parasitics -placement
}

set spine_master [[ord::get_db] findMaster $::env(SRAM_SPINE_CELL)]
set die_middle   [expr {([$die xMin] + [$die xMax]) / 2}]
set feed_window  $::env(SRAM_FEED_WINDOW)
set feed_cells   $::env(SRAM_FEED_CELLS)

foreach side {west east} {
    set gates {}
    set pins  {}
    foreach entry $sram_gates {
        lassign $entry inst gate net_name
        lassign [iterm_centre [$gate findITerm CLK]] x y
        if {($x < $die_middle) == ($side eq "west")} {
            lappend gates $gate
            lappend pins [sta_pin [$inst findITerm clk]]
        }
    }
    if {![llength $gates]} {
        error "no SRAM gate lies in the $side half"
    }

    # Spine at the centre of its gates
    set tree_net  [[[lindex $gates 0] findITerm CLK] getNet]
    set source    [net_source $tree_net]
    set spine     [odb::dbInst_create $block $spine_master sram_spine_$side]
    set feed      [odb::dbInst_create $block $spine_master sram_feed_$side]
    set spine_net [odb::dbNet_create $block sram_clock_$side]
    set feed_net  [odb::dbNet_create $block sram_feed_clock_$side]
    $spine_net setSigType CLOCK
    $feed_net setSigType CLOCK
    [$spine findITerm Y] connect $spine_net
    [$spine findITerm A] connect $feed_net
    [$feed findITerm Y] connect $feed_net
    [$feed findITerm A] connect $tree_net

    set sum_x 0
    set sum_y 0
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        lassign [iterm_centre $clock_pin] x y
        incr sum_x $x
        incr sum_y $y
        $clock_pin disconnect
        $clock_pin connect $spine_net
    }
    place_at $spine [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]

    # Branch delay from the first net, then every net of the same source
    # whose arrival puts the SRAMs within the window of the mean
    feed_from $feed $tree_net
    set branch {}
    foreach corner $hang_corners {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [rise_arrival $pin $corner]}]
        }
        dict set branch $corner [expr {$total / [llength $pins] - [dict get [net_arrival $tree_net $corner] $corner]}]
    }

    set best_net  $tree_net
    set best_cell [$spine_master getName]
    set best_miss [sram_miss $pins]
    set tried 0
    foreach entry $nets {
        lassign $entry net net_from places
        if {$net eq $tree_net || $net_from ne $source} {
            continue
        }
        set arrival [net_arrival $net $hang_corners]
        set near 1
        foreach corner $hang_corners {
            set time [expr {[dict get $arrival $corner] + [dict get $branch $corner]}]
            if {abs($time - [dict get $hang_means clk $corner]) > $feed_window} {
                set near 0
            }
        }
        if {!$near} {
            continue
        }
        feed_from $feed $net
        incr tried
        foreach cell $feed_cells {
            $feed swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss [sram_miss $pins]
            if {$miss < $best_miss} {
                set best_miss $miss
                set best_net  $net
                set best_cell $cell
            }
        }
        $feed swapMaster $spine_master
    }
    $feed swapMaster [[ord::get_db] findMaster $best_cell]
    feed_from $feed $best_net
    set_dont_touch [get_cells [list sram_spine_$side sram_feed_$side]]
    puts [format "SRAM branch %s: %d gates, fed by %s from %s (%d nets tried), SRAMs within %.1f ps of the mean" \
              $side [llength $gates] $best_cell [$best_net getName] $tried $best_miss]
}

# Registers on port paths that lie far from the mean
set port_inputs  [get_ports {issue_* kill reg_req reg_write reg_addr* reg_wdata*} -filter "direction == input"]
set port_outputs [get_ports {issue_ready result_* reg_ack reg_rdata*}]
set port_cells   {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                  [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
set moved 0
foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![dict exists $port_cells [get_full_name $cell]] || [get_property $cell is_memory]} {
            continue
        }
        set far 0
        foreach corner $hang_corners {
            set gap [expr {abs([rise_arrival $pin $corner] - [dict get $hang_means $clock $corner])}]
            if {$gap > $hang_tolerance} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        lassign [hang $iterm $pin $clock $nets] was now
        puts [format "Hang: %s %.1f -> %.1f ps from the mean" [$inst getName] $was $now]
        incr moved
    }
}
puts "Hang: $moved port registers lay over $hang_tolerance ps from the mean"

# ----------------------------------------------------------------------------
# reg_clk latency
# ----------------------------------------------------------------------------

# Over trial layouts with one trunk, the tree builder's reg_clk tree came
# out anywhere from 305 to 401 ps, as the register port's flops were placed.
# Stages are therefore added behind the trunk, each like its last, until the
# mean arrival at reg_clk's registers lies within the tolerance below that
# of clk at the slow corner.
proc clock_mean {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            continue
        }
        set time [rise_arrival $pin $corner]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    expr {$total / $count}
}

set tune_cell   [lindex $::env(REG_CLK_TRUNK_CELLS) end]
set tune_target [expr {[clock_mean clk slow] - $::env(REG_CLK_TUNE_TOLERANCE)}]
set tune_stage  [llength $::env(REG_CLK_TRUNK_CELLS)]
set tune_start  [clock_mean reg_clk slow]
set tune_mean   $tune_start
set tune_net    $reg_trunk_net
set tune_added  0
while {$tune_mean < $tune_target && $tune_added < $::env(REG_CLK_TUNE_STAGES)} {
    # The trunk's last buffer is freed from dont_touch while the next stage
    # goes in behind it.
    set last   [[net_driver $tune_net] getInst]
    lassign [$last getLocation] x y
    set point  [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $::env(REG_CLK_TRUNK_PITCH)}]]
    unset_dont_touch [get_cells [$last getName]]
    set buffer [insert_buffer -net [$tune_net getName] -buffer_cell $tune_cell -location $point \
                    -buffer_name reg_clk_trunk_$tune_stage -net_name reg_clk_trunk_$tune_stage]
    set inst   [$block findInst [get_full_name $buffer]]
    set tune_net [[$inst findITerm Y] getNet]
    set_dont_touch [get_cells [list [$last getName] [get_full_name $buffer]]]
    estimate_parasitics -placement
    set mean [clock_mean reg_clk slow]

    # A stage is about 45 ps, more than the tolerance, so one that leaves the
    # mean further from clk's than before is taken out again and the tuning
    # stops.
    set clk_mean [expr {$tune_target + $::env(REG_CLK_TUNE_TOLERANCE)}]
    if {abs($mean - $clk_mean) >= abs($tune_mean - $clk_mean)} {
        set input_net [[$inst findITerm A] getNet]
        foreach iterm [$tune_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tune_net
        set tune_net $input_net
        estimate_parasitics -placement
        puts [format "reg_clk trunk: a stage would move the mean to %.1f ps, and was taken out" $mean]
        break
    }
    set tune_mean $mean
    incr tune_stage
    incr tune_added
}
puts [format "reg_clk trunk: %d stages added, mean %.1f -> %.1f ps at slow, clk mean %.1f ps" \
          $tune_added $tune_start $tune_mean [expr {$tune_target + $::env(REG_CLK_TUNE_TOLERANCE)}]]
