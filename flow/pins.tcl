# ============================================================================
# pins.tcl
# Pin placement by interface and bit order
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

proc track_grid {layer_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]
}

lassign [track_grid M4] m4_origin m4_pitch
lassign [track_grid M5] m5_origin m5_pitch

proc track_at {origin pitch position} {
    expr {int(ceil(($position - $origin) / $pitch - 1e-9))}
}

proc place_on_track {pin layer x y} {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Operand and result bits
# ----------------------------------------------------------------------------

# Bits span the datapath below the SRAM row, bit 0 at the south end. Operand
# A bit i and result bit i share an M4 track, and operand B bit i takes the
# next track up.
set sram_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
}
set sram_keepout $::env(MACRO_ROWS_HALO_Y)

set bit_count     128
set lowest_track  [track_at $m4_origin $m4_pitch [expr {$core_bottom + 2.0}]]
set highest_track [track_at $m4_origin $m4_pitch [expr {$core_top - $sram_height - $sram_keepout - 2.0}]]
set bit_pitch     [expr {($highest_track - $lowest_track) / $bit_count}]

for {set bit 0} {$bit < $bit_count} {incr bit} {
    set track [expr {$lowest_track + $bit * $bit_pitch}]
    set y_a   [expr {$m4_origin + $track * $m4_pitch}]
    set y_b   [expr {$y_a + $m4_pitch}]
    place_on_track "issue_operand_a\[$bit\]" M4 0 $y_a
    place_on_track "issue_operand_b\[$bit\]" M4 0 $y_b
    place_on_track "result_data\[$bit\]"     M4 $die_width $y_a
}

# The clock enters at mid-height, on the nearest track that no operand uses.
set clock_track [track_at $m4_origin $m4_pitch [expr {$die_height / 2}]]
while {($clock_track - $lowest_track) % $bit_pitch < 2} {
    incr clock_track
}
place_on_track clk M4 0 [expr {$m4_origin + $clock_track * $m4_pitch}]

# ----------------------------------------------------------------------------
# Control pins at the north end
# ----------------------------------------------------------------------------

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

set issue_pins [concat issue_valid issue_ready issue_opcode issue_format \
                    [ports_like issue_round_mode*] [ports_like issue_tag*] kill]
set result_pins [concat result_valid [ports_like result_flags*] [ports_like result_tag*] \
                     result_table_error]

set control_spacing 8
set top_track [track_at $m4_origin $m4_pitch [expr {$core_top - 1.0}]]

set track $top_track
foreach pin $issue_pins {
    place_on_track $pin M4 0 [expr {$m4_origin + $track * $m4_pitch}]
    incr track -$control_spacing
}

set track $top_track
foreach pin $result_pins {
    place_on_track $pin M4 $die_width [expr {$m4_origin + $track * $m4_pitch}]
    incr track -$control_spacing
}

# ----------------------------------------------------------------------------
# Register, reset and test pins on the south edge
# ----------------------------------------------------------------------------

set scan_pins {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pins [concat reg_clk reg_rst_n reg_req reg_write reg_ack \
                    [ports_like reg_addr*] [ports_like reg_wdata*] [ports_like reg_rdata*] \
                    rst_n test_mode scan_en $scan_pins]

set first_track [track_at $m5_origin $m5_pitch [expr {$core_left + 2.0}]]
set last_track  [track_at $m5_origin $m5_pitch [expr {$core_right - 2.0}]]
set south_pitch [expr {($last_track - $first_track) / ([llength $south_pins] - 1)}]

set track $first_track
foreach pin $south_pins {
    place_on_track $pin M5 [expr {$m5_origin + $track * $m5_pitch}] 0
    incr track $south_pitch
}
