# ============================================================================
# macros.tcl
# SRAM row along the north core edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# SRAMs in table order
# ----------------------------------------------------------------------------

# Reciprocal macros come first, then root macros, each by table index.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {(recip|root)\D*(\d+)} [$inst getName] -> table index]} {
        error "SRAM [$inst getName] belongs to no seed table"
    }
    lappend srams [list [expr {$table eq "recip" ? 0 : 1}] $index $inst]
}
set srams [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $srams]] { lindex $entry 2 }]
if {[llength $srams] != 12} {
    error "expected 12 SRAMs, found [llength $srams]"
}

# ----------------------------------------------------------------------------
# Row geometry
# ----------------------------------------------------------------------------

set master      [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set site_width  [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc site_ceil {length site_width} {
    expr {ceil($length / $site_width - 1e-9) * $site_width}
}

# A pair is a mirrored SRAM (pins east), the channel, and a plain SRAM (pins
# west). Pairs stand back to back, so only the channels hold cells.
set channel     [expr {round($::env(SRAM_CHANNEL) / $site_width) * $site_width}]
set right_start [expr {[site_ceil $sram_width $site_width] + $channel}]

# Back-to-back SRAMs keep the M4 spacing of wide metal (0.072 um) between
# their supply bars. Rounding up to the site alone left 0.052 um, and the
# router flagged every such edge.
set pair_gap    0.072
set pair_pitch  [site_ceil [expr {$right_start + $sram_width + $pair_gap}] $site_width]
set row_width   [expr {6 * $pair_pitch}]
set spare       [expr {$core_right - $core_left - $row_width}]
if {$spare < 0} {
    error [format "the SRAM row needs %.2f um, the core is %.2f um wide" $row_width [expr {$core_right - $core_left}]]
}
set row_left    [expr {$core_left + [site_ceil [expr {$spare / 2}] $site_width]}]

# The SRAM pins step by a multiple of the M4 pitch, so dropping the row by
# less than one pitch from the core edge puts every pin on an M4 track.
set pin_offset 1e9
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set centre [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            set pin_offset [expr {min($pin_offset, $centre)}]
        }
    }
}

set m4_layer    [[[ord::get_db] getTech] findLayer M4]
set m4_tracks   [[$block findTrackGrid $m4_layer] getGridY]
set m4_origin   [expr {double([lindex $m4_tracks 0]) / $dbu}]
set m4_pitch    [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]
set top_pin     [expr {$core_top - $sram_height + $pin_offset}]
set track       [expr {floor(($top_pin - $m4_origin) / $m4_pitch + 1e-9)}]
set row_bottom  [expr {$m4_origin + $track * $m4_pitch - $pin_offset}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

for {set pair 0} {$pair < 6} {incr pair} {
    set left_x  [expr {$row_left + $pair * $pair_pitch}]
    set right_x [expr {$left_x + $right_start}]
    set mirrored [lindex $srams [expr {2 * $pair}]]
    set plain    [lindex $srams [expr {2 * $pair + 1}]]

    place_macro -macro_name [$mirrored getName] -location [list $left_x $row_bottom] -orientation MY -exact
    place_macro -macro_name [$plain getName] -location [list $right_x $row_bottom] -orientation R0 -exact
    $mirrored setPlacementStatus FIRM
    $plain setPlacementStatus FIRM
}

puts [format "SRAM row: %d pairs from x %.3f, bottom %.3f, channel %.3f um" 6 $row_left $row_bottom $channel]
