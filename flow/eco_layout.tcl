# ============================================================================
# eco_layout.tcl
# Functional ECO placed, clocked, stitched and routed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

set step_start [clock milliseconds]
set step_times {}

proc step_done {name} {
    set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
    lappend ::step_times $name $seconds
    puts [format "ECO step %-10s %7.1f s" $name $seconds]
    set ::step_start [clock milliseconds]
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# Cells of the release keep their names, so a name outside the start list,
# or one that the patch removed and made again, is a new cell.
proc is_new {name} {
    expr {![dict exists $::start_places $name] || [dict exists $eco::removed $name]}
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_signature {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Centroid of the placed pins that a cell connects to, or "" if none is
# placed yet
proc pin_centroid {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set ends [concat [input_loads $net] [$net getBTerms]]
        } else {
            set ends [list [eco::driver $net]]
        }
        foreach end $ends {
            if {$end eq "NULL"} {
                continue
            }
            if {[string match *dbBTerm $end]} {
                set box [$end getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[[$end getInst] isPlaced]} {
                lappend points [center [$end getInst]]
            }
        }
    }
    if {![llength $points]} {
        return ""
    }
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

# Rise arrival at a clock pin at the slow corner, midway between early and
# late, or "" where the clock does not reach it.
proc slow_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Path from a net through buffers and inverters to the next SI pin or
# scan_out buffer. Synthesis and repair share some chain links with logic,
# so a path can pass inverter pairs.
proc scan_path {net {depth 0}} {
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_*_buffer [$inst getName]]} {
            return [list $iterm]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set rest [scan_path $output [expr {$depth + 1}]]
        if {[llength $rest]} {
            return [concat [list $iterm] $rest]
        }
    }
    return {}
}

# The pin to move when a flop joins or leaves a chain: the first pin of the
# scan path behind which only the chain hangs. Hold buffers of the chain
# then move with it, while a repair buffer shared with logic stays. A move
# that skips an odd number of inverters would invert the rest of the chain,
# so the count comes back with the pin.
proc chain_link {net} {
    set path [scan_path $net]
    if {![llength $path]} {
        return {NULL 0}
    }
    set first [expr {[llength $path] - 1}]
    for {set index [expr {$first - 1}]} {$index >= 0} {incr index -1} {
        set buffer [[lindex $path $index] getInst]
        set output [[$buffer getFirstOutput] getNet]
        if {[llength [input_loads $output]] != 1 || [llength [$output getBTerms]]} {
            break
        }
        set first $index
    }
    set skipped 0
    foreach iterm [lrange $path 0 [expr {$first - 1}]] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            incr skipped
        }
    }
    list [lindex $path $first] $skipped
}

proc scan_chains {} {
    set block  [ord::get_db_block]
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set buffer [$block findInst scan_in_${chain}_buffer]
        if {$buffer eq "NULL"} {
            eco::fail "no buffer on scan_in\[$chain\]"
        }
        set net   [[$buffer findITerm Y] getNet]
        set flops {}
        set seen  {}
        while 1 {
            set path [scan_path $net]
            if {![llength $path]} {
                eco::fail "chain $chain ends after [llength $flops] flops at [$net getName]"
            }
            set inst [[lindex $path end] getInst]
            set name [$inst getName]
            if {[string match scan_out_*_buffer $name]} {
                if {$name ne "scan_out_${chain}_buffer"} {
                    eco::fail "chain $chain ends at $name"
                }
                break
            }
            if {[dict exists $seen $name]} {
                eco::fail "chain $chain passes $name twice"
            }
            dict set seen $name 1
            lappend flops $name
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                eco::fail "chain $chain ends at $name, whose QN is open"
            }
        }
        lappend chains $flops
    }
    return $chains
}

# Legal places for new cells only. Every cell of the release is locked for
# the legalizer and then released again.
proc place_new_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc check_moved {} {
    set moved 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[is_new $name]} {
            continue
        }
        incr count
        lassign [dict get $::start_places $name] x y orient
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            puts "ECO: $name moved from $x $y $orient to $now_x $now_y [$inst getOrient]"
            incr moved
        }
    }
    set expected [expr {[dict size $::start_places] - [dict size $eco::removed]}]
    if {$count != $expected} {
        eco::fail "$count cells of the release left, $expected expected"
    }
    if {$moved} {
        eco::fail "$moved cells of the release moved"
    }
    puts "ECO placement: $count cells of the release in place, none moved"
}

# ----------------------------------------------------------------------------
# 1. Release database
# ----------------------------------------------------------------------------

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc -mode func  $::env(PROJECT_DIR)/constraints/dfdiv_func.sdc
read_sdc -mode shift $::env(PROJECT_DIR)/constraints/dfdiv_shift.sdc
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set scenes {func slow func fast shift slow_shift shift fast_shift}
set slack_before {}
foreach {mode scene} $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    dict set slack_before $scene [list $setup $hold]
    puts [format "ECO timing before, %-5s %-10s setup %8.1f ps, hold %6.1f ps" $mode $scene $setup $hold]
}

# Fillers
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    dict set fill_masters $name 1
}
set fillers      {}
set filler_names {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $fill_masters $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
                             [$inst getPlacementStatus] [$inst getSourceType]]
        dict set filler_names [$inst getName] 1
        odb::dbInst_destroy $inst
    }
}
puts "ECO fill: [llength $fillers] filler and decap cells removed"

# Release state
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}

set start_chains [scan_chains]
set chain_of {}
for {set chain 0} {$chain < [llength $start_chains]} {incr chain} {
    foreach name [lindex $start_chains $chain] {
        dict set chain_of $name $chain
    }
}

# Clock leaves: every net that clocks a flop, with its clock, the nearest
# clock gate above it, its sinks and a sample of their arrivals.
set leaves {}
foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![is_flop $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [$net getName] [list $clock $inst $pin]
    }
}

set leaf_table {}
set clock_sums {clk {0 0} reg_clk {0 0}}
dict for {name sinks} $leaves {
    set clock [lindex $sinks 0 0]
    set times {}
    foreach sink [lrange $sinks 0 3] {
        set time [slow_arrival [lindex $sink 2] $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        continue
    }
    set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set gate ""
    set net  [$block findNet $name]
    for {set depth 0} {$depth < 64 && $gate eq ""} {incr depth} {
        set driver [eco::driver $net]
        if {$driver eq "NULL" || ![string match *dbITerm $driver]} {
            break
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set gate [$cell getName]
            break
        }
        set upstream [$cell findITerm A]
        if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
            break
        }
        set net [$upstream getNet]
    }

    set members [lmap sink $sinks { [lindex $sink 1] getName }]
    set points  [lmap sink $sinks { center [lindex $sink 1] }]
    dict set leaf_table $name [dict create clock $clock gate $gate arrival $arrival members $members points $points]
    lassign [dict get $clock_sums $clock] total count
    dict set clock_sums $clock [list [expr {$total + $arrival * [llength $sinks]}] [expr {$count + [llength $sinks]}]]
}
set clock_mean {}
dict for {clock sums} $clock_sums {
    lassign $sums total count
    if {!$count} {
        eco::fail "no leaf of $clock"
    }
    dict set clock_mean $clock [expr {$total / $count}]
    puts [format "ECO clock: %s reaches %d flops, mean arrival %.1f ps at slow" $clock $count [dict get $clock_mean $clock]]
}

step_done read

# ----------------------------------------------------------------------------
# 2. Patch
# ----------------------------------------------------------------------------

global_route -start_incremental

source $::env(ECO_PATCH)
set scan_count [llength [lsearch -all -index 2 $eco::new_flops 1]]
puts "ECO patch: [llength $eco::created_insts] cells and [llength $eco::created_nets] nets made,\
      [dict size $eco::removed] cells removed, [llength $eco::new_flops] new flops ($scan_count for the chains),\
      [llength $eco::removed_flops] chain flops removed"

step_done patch

# ----------------------------------------------------------------------------
# 3. Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centroid of the pins it connects: the driver
# of each input and the loads of each output. Clock and scan pins are left
# out, since they are joined after placement. Cells that see only other new
# cells wait for them, and a few more rounds let chains of new cells settle.
set core    [$block getCoreArea]
set pending [lmap name $eco::created_insts { eco::inst $name }]
set rounds  0
while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
        set point [pin_centroid $inst]
        if {$point eq ""} {
            lappend waiting $inst
            continue
        }
        lassign $point x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth],  $x - [$master getWidth] / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] && [llength $waiting] == [llength $pending]} {
        eco::fail "no placed pin near [join [lmap inst $waiting { $inst getName }] {, }]"
    }
    set pending $waiting
    if {![llength $pending] && [incr rounds] < 4} {
        set pending [lmap name $eco::created_insts { eco::inst $name }]
    }
}

place_new_cells
check_moved

step_done place

# ----------------------------------------------------------------------------
# 4. Clock
# ----------------------------------------------------------------------------

# A new flop takes a leaf of the clock gate (or none) that most flops of its
# own module hang on. Of those leaves, the nearest whose arrival lies within
# ECO_CLOCK_TOLERANCE of the clock's mean is taken, else the closest in time.
set tolerance $::env(ECO_CLOCK_TOLERANCE)
set new_leaf  {}
foreach entry $eco::new_flops {
    lassign $entry name clock scan
    set flop   [eco::inst $name]
    set module [lindex [split $name .] 0]
    set mean   [dict get $clock_mean $clock]

    set gates {}
    dict for {leaf data} $leaf_table {
        if {[dict get $data clock] ne $clock} {
            continue
        }
        foreach member [dict get $data members] {
            if {[lindex [split $member .] 0] eq $module && $member ne $name} {
                dict incr gates [dict get $data gate]
            }
        }
    }
    dict for {found count} $gates {
        puts "ECO clock: $count $module flops of $clock behind [expr {$found eq "" ? "no clock gate" : "gate $found"}]"
    }
    if {[dict size $gates]} {
        set gate [lindex [lsort -stride 2 -index 1 -integer -decreasing $gates] 0]
        set origin "$module flops"
    } else {
        set gate   ""
        set origin "no $module flop, so the free tree"
    }

    set best {}
    dict for {leaf data} $leaf_table {
        if {[dict get $data clock] ne $clock || [dict get $data gate] ne $gate} {
            continue
        }
        set reach [tcl::mathfunc::min {*}[lmap point [dict get $data points] { distance $point [center $flop] }]]
        set off   [expr {abs([dict get $data arrival] - $mean)}]
        if {$off <= $tolerance} {
            lappend best [list 0 $reach $leaf $off $reach]
        } else {
            lappend best [list 1 $off $leaf $off $reach]
        }
    }
    if {![llength $best]} {
        eco::fail "$name: no leaf of $clock behind [expr {$gate eq "" ? "no gate" : $gate}]"
    }
    lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $best]] 0] - - leaf off reach

    set net [eco::net $leaf]
    if {[[$flop findITerm CLK] getNet] ne "NULL"} {
        eco::fail "$name: the patch joined CLK to [[[$flop findITerm CLK] getNet] getName]"
    }
    [$flop findITerm CLK] connect $net
    eco::touch $net
    dict set new_leaf $name $leaf
    puts [format "ECO clock: %s on %s (%s, gate %s), %.1f ps from the %s mean, %.1f um away" \
              $name $leaf $origin [expr {$gate eq "" ? "none" : $gate}] $off $clock [expr {double($reach) / $dbu}]]
}

step_done clock

# ----------------------------------------------------------------------------
# 5. Scan chains
# ----------------------------------------------------------------------------

# Each removed flop is bridged from the net before it to the pins after it.
# Where neighbours were removed together, the bridge starts before the first.
set removed_by_output {}
foreach entry $eco::removed_flops {
    lassign $entry name scan_in scan_out
    if {$scan_out ne ""} {
        dict set removed_by_output $scan_out $scan_in
    }
}
set chain_change {}
foreach entry $eco::removed_flops {
    lassign $entry name scan_in scan_out
    set source $scan_in
    while {[dict exists $removed_by_output $source]} {
        set source [dict get $removed_by_output $source]
    }
    if {![dict exists $chain_of $name]} {
        eco::fail "$name has a scan input but is on no chain"
    }
    dict incr chain_change [dict get $chain_of $name] -1
    if {$scan_out eq ""} {
        continue
    }
    set output [eco::net $scan_out]
    lassign [chain_link $output] link skipped
    if {$skipped % 2} {
        eco::fail "$name is removed, but the chain after it starts behind $skipped inverters"
    }
    if {$link ne "NULL"} {
        $link disconnect
        $link connect [eco::net $source]
        eco::touch [eco::net $source]
        eco::touch $output
    }
    set left [input_loads $output]
    if {[llength $left] && [eco::driver $output] eq "NULL"} {
        eco::fail "$name is removed, but $scan_out still has [llength $left] loads and no driver"
    }
    puts "ECO scan: chain [dict get $chain_of $name] closed around $name from $source"
}

# A new flop follows the nearest chain flop on its own clock leaf, or else
# the nearest of its clock, and takes that flop's scan enable.
set chain_flops {}
dict for {name chain} $chain_of {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![is_new $name]} {
        lappend chain_flops [list $inst $chain [[[$inst findITerm CLK] getNet] getName]]
    }
}
foreach entry $eco::new_flops {
    lassign $entry name clock scan
    if {!$scan} {
        continue
    }
    set flop  [eco::inst $name]
    set leaf  [dict get $new_leaf $name]
    set place [center $flop]
    set best  {}
    foreach candidate $chain_flops {
        lassign $candidate inst chain inst_leaf
        if {![dict exists $leaf_table $inst_leaf] || [dict get $leaf_table $inst_leaf clock] ne $clock} {
            continue
        }
        lappend best [list [expr {$inst_leaf ne $leaf}] [distance $place [center $inst]] $inst $chain]
    }
    set before NULL
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $best]] {
        lassign $candidate - - inst chain
        lassign [chain_link [[$inst findITerm QN] getNet]] link skipped
        if {$link ne "NULL" && $skipped % 2 == 0} {
            set before $inst
            break
        }
    }
    if {$before eq "NULL"} {
        eco::fail "$name: no chain flop of $clock to follow"
    }
    set link_net [[$before findITerm QN] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        if {$output eq "NULL"} {
            eco::fail "net ${name}_scan exists"
        }
        [$flop findITerm QN] connect $output
    }
    set after_net [$link getNet]
    $link disconnect
    $link connect $output
    [$flop findITerm SI] connect $link_net
    foreach net [list $link_net $output $after_net] {
        eco::touch $net
    }

    set enable [[$before findITerm SE] getNet]
    set old_enable [[$flop findITerm SE] getNet]
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $enable
    eco::touch $enable
    eco::touch $old_enable

    dict incr chain_change $chain
    dict set chain_of $name $chain
    puts "ECO scan: $name joins chain $chain after [$before getName], SE on [$enable getName]"
}

# Chain lengths, in the form that the shift simulation reads
set chains [scan_chains]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops    [lindex $chains $chain]
    set expected [expr {[llength [lindex $start_chains $chain]] + \
                        ([dict exists $chain_change $chain] ? [dict get $chain_change $chain] : 0)}]
    if {[llength $flops] != $expected} {
        eco::fail "chain $chain has [llength $flops] flops, $expected expected"
    }
    set clocks {}
    foreach name $flops {
        set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
        if {![dict exists $leaf_table $leaf]} {
            eco::fail "chain $chain: $name is clocked by $leaf, no leaf of the trees"
        }
        dict set clocks [dict get $leaf_table $leaf clock] 1
    }
    if {[dict size $clocks] != 1} {
        eco::fail "chain $chain mixes the clocks [dict keys $clocks]"
    }
    puts "Scan chain $chain: [llength $flops] flops"
}

# Nets left without pins by the patch are removed.
set emptied {}
foreach name [lsort -unique [concat [dict keys $eco::touched] $eco::created_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend emptied $name
        odb::dbNet_destroy $net
    }
}

step_done scan

# ----------------------------------------------------------------------------
# 6. Timing of the new logic
# ----------------------------------------------------------------------------

# Repair may size and buffer only what the patch brought, so every cell and
# net of the release is held by dont_touch and set back afterwards.
set held_cells {}
foreach inst [$block getInsts] {
    if {![is_new [$inst getName]]} {
        lappend held_cells [list $inst [$inst isDoNotTouch]]
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
        lappend held_nets [list $net [$net isDoNotTouch]]
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
foreach {mode scene} $scenes {
    puts [format "ECO timing estimated, %-5s %-10s setup %8.1f ps, hold %6.1f ps" \
              $mode $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

repair_design -slew_margin $::env(ECO_DRV_MARGIN) -cap_margin $::env(ECO_DRV_MARGIN)
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

place_new_cells
check_moved

foreach entry $held_cells {
    lassign $entry inst flag
    $inst setDoNotTouch $flag
}
foreach entry $held_nets {
    lassign $entry net flag
    $net setDoNotTouch $flag
}

step_done timing

# ----------------------------------------------------------------------------
# 7. Routing
# ----------------------------------------------------------------------------

# Every net whose pins differ from the release loses its wires and is
# routed again.
global_connect

set changed  {}
set stripped 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_signature $net]} {
        continue
    }
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "ECO route: [llength $changed] nets with changed pins, wires of $stripped removed, [llength $emptied] nets removed"

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_layout_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

if {![file exists $drc_report]} {
    eco::fail "the router wrote no $drc_report"
}
set report [open $drc_report]
set lines  [lsearch -all -inline -not -regexp [split [read $report] "\n"] {^\s*$}]
close $report
set violations [llength [lsearch -all -inline -nocase -regexp $lines {violation}]]
puts "ECO route: $violations router violations"
if {[llength $lines]} {
    eco::fail "$drc_report is not empty ($violations violations)"
}

step_done route

# ----------------------------------------------------------------------------
# 8. Fill and results
# ----------------------------------------------------------------------------

# Each filler goes back under its own name and place unless a new cell took
# part of its sites. filler_placement closes the gaps that are left.
set new_boxes {}
foreach inst [$block getInsts] {
    if {[is_new [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
set displaced {}
foreach entry $fillers {
    lassign $entry name master_name x y orient status source
    set master [[ord::get_db] findMaster $master_name]
    set x_end  [expr {$x + [$master getWidth]}]
    set y_end  [expr {$y + [$master getHeight]}]
    set clear  1
    foreach box $new_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x < $x_max && $x_end > $x_min && $y < $y_max && $y_end > $y_min} {
            set clear 0
            break
        }
    }
    if {!$clear || [$block findInst $name] ne "NULL"} {
        lappend displaced $entry
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    incr restored
}
set filled_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set added_fillers [expr {[llength [$block getInsts]] - $filled_before}]
global_connect
check_placement
puts "ECO fill: $restored fillers restored, [llength $displaced] left out for new cells, $added_fillers added"

# Timing on extracted wires, each mode's scenes apart
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set missed {}
foreach {mode scene} $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    puts [format "ECO timing after, %-5s %-10s setup %8.1f ps, hold %6.1f ps" $mode $scene $setup $hold]
    lassign [dict get $slack_before $scene] setup_before hold_before
    if {$setup < min(0, $setup_before) || $hold < min(0, $hold_before)} {
        lappend missed $scene
    }
}
report_worst_slack -max
report_worst_slack -min
if {[llength $missed]} {
    eco::fail "timing fails in [join $missed {, }], worse than the release"
}

# Insertion of the new flops
lassign $::env(ECO_CLOCK_WINDOW) window_min window_max
set outside 0
foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {[lsearch -exact -index 0 $eco::new_flops $name] < 0} {
            continue
        }
        set time [slow_arrival $pin $clock]
        if {$time eq "" || $time < $window_min || $time > $window_max} {
            puts "ECO clock: $name at [expr {$time eq "" ? "no arrival" : [format "%.1f ps" $time]}], outside $window_min to $window_max ps"
            incr outside
            continue
        }
        puts [format "ECO clock: %s at %.1f ps (window %s to %s ps, %s mean %.1f ps)" \
                  $name $time $window_min $window_max $clock [dict get $clock_mean $clock]]
    }
}
if {$outside} {
    eco::fail "$outside new flops outside the insertion window"
}

# The final stage times with the release constraints, so every pin that
# they name must still be there.
set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
foreach pin [lsort -unique [regexp -all -inline {get_pins \{[^\}]+\}} $sdc_text]] {
    set pin_name [string range $pin 10 end-1]
    if {![llength [get_pins -quiet $pin_name]]} {
        eco::fail "5_route.sdc names $pin_name, which the ECO removed"
    }
}

step_done fill

# Report
set report [open $::env(REPORTS_DIR)/eco_layout.rpt w]
puts $report "Start     $::env(ECO_START)"
puts $report "Patch     $::env(ECO_PATCH)"
puts $report ""
puts $report "Step        Seconds"
foreach {name seconds} $step_times {
    puts $report [format "%-10s %8.1f" $name $seconds]
}
puts $report ""
puts $report "Removed cells: [dict size $eco::removed]"
dict for {name record} $eco::removed {
    puts $report [format "  %-48s %-24s %8d %8d %s" $name {*}$record]
}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_new $name] && ![string match ECO_FILLER_* $name] && ![dict exists $filler_names $name]} {
        lappend added [list $name {*}[eco::place_record $inst]]
    }
}
puts $report "Added cells: [llength $added]"
foreach entry [lsort -index 0 $added] {
    puts $report [format "  %-48s %-24s %8d %8d %s" {*}$entry]
}
puts $report "Nets with changed pins: [llength $changed]"
foreach name [lsort $changed] {
    puts $report "  $name"
}
puts $report "Nets removed: [llength $emptied]"
foreach name [lsort $emptied] {
    puts $report "  $name"
}
puts $report "Fillers removed: [llength $fillers], restored: $restored, added: $added_fillers"
puts $report "Fillers not restored: [llength $displaced]"
foreach entry $displaced {
    puts $report [format "  %-48s %-24s %8d %8d %s" {*}[lrange $entry 0 4]]
}
close $report

set fill_list [open $::env(REPORTS_DIR)/eco_fillers.txt w]
foreach entry $fillers {
    puts $fill_list [join $entry " "]
}
close $fill_list

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
