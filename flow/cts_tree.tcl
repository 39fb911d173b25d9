# ============================================================================
# cts_tree.tcl
# Clock trunks, register trees and SRAM clock pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set tree_cell $::env(CLOCK_TREE_CELL)

# Clock wires are routed on M5 and above, far below the platform's
# 51 ohm/um estimate.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, early
# against the flops. Each SRAM pin leaves its gate's net here and is hung on
# the register tree once that is built. Its gate is sized up first, since
# an ICGx1 gives the SRAM pin a slew of over 250 ps.
set sram_gate_cell $::env(SRAM_GATE_CELL)
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set gate_net  [$clock_pin getNet]
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    lappend sram_gates [list $inst $gate [$gate_net getName]]
    $clock_pin disconnect
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Buffers placed by hand along a line from a pin, each one taking over all
# loads of the net before it. Returns the net after the last buffer. They
# stand off the site grid until the flow's legalization after the tree.
proc build_trunk {port cells points} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port] getNet]
    set stage   0
    set buffers {}
    foreach point $points cell $cells {
        set buffer [insert_buffer -net [$net getName] -buffer_cell $cell \
                        -location $point -buffer_name ${port}_trunk_$stage -net_name ${port}_trunk_$stage]
        set inst [$block findInst [get_full_name $buffer]]
        set net [[$inst findITerm Y] getNet]
        lappend buffers [get_full_name $buffer]
        incr stage
    }

    # Kept from later repair, once the whole trunk is in.
    set_dont_touch [get_cells $buffers]
    return $net
}

set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# clk enters at mid-height on the west edge. The builder buffers the pin,
# and the trunk runs from there to the die centre, where the register tree
# starts. Its stages stand evenly along it and set the insertion delay.
set clk_pin    [[$block findBTerm clk] getBBox]
set clk_y      [expr {double([$clk_pin yMin] + [$clk_pin yMax]) / 2 / $dbu}]
set clk_stages [llength $::env(CLK_TRUNK_CELLS)]
set clk_points {}
for {set stage 1} {$stage <= $clk_stages} {incr stage} {
    set share [expr {double($stage) / $clk_stages}]
    lappend clk_points [list [expr {$share * $die_width / 2}] \
                            [expr {$clk_y + $share * ($die_height / 2 - $clk_y)}]]
}
build_trunk clk $::env(CLK_TRUNK_CELLS) $clk_points

# reg_clk enters on the south edge. Its tree is small, so a chain of
# buffers by the pin brings its insertion delay into the window of clk.
set reg_pin    [[$block findBTerm reg_clk] getBBox]
set reg_x      [expr {double([$reg_pin xMin] + [$reg_pin xMax]) / 2 / $dbu}]
set reg_points {}
for {set stage 0} {$stage < [llength $::env(REG_CLK_TRUNK_CELLS)]} {incr stage} {
    lappend reg_points [list $reg_x [expr {$core_bottom + $::env(REG_CLK_TRUNK_PITCH) * ($stage + 1)}]]
}
set reg_trunk_net [build_trunk reg_clk $::env(REG_CLK_TRUNK_CELLS) $reg_points]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# One call over both clocks, from their pins, so that the builder balances
# the gated branches against the free flops. The trunks are dont_touch and
# stay as built.
clock_tree_synthesis -buf_list $tree_cell -root_buf $tree_cell -apply_ndr none \
    {*}$::env(CLOCK_TREE_OPTIONS)

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

# The builder's buffer next to each clock pin sees the slew that the
# integrating design delivers. An SLVT cell there changes its delay about a
# third as much with that slew as the tree cell does.
foreach port {clk reg_clk} {
    set cell  $::env([string toupper $port]_ROOT_CELL)
    set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { $iterm getInst }]
    if {[llength $loads] != 1} {
        error "$port drives [llength $loads] cells, not one root buffer"
    }
    [lindex $loads 0] swapMaster [[ord::get_db] findMaster $cell]
    puts "Root: $port drives [[lindex $loads 0] getName] ($cell)"
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

foreach entry $sram_gates {
    lassign $entry inst gate net_name
    [$inst findITerm clk] connect [$block findNet $net_name]
}

source $::env(FLOW_DIR)/cts_hang.tcl
