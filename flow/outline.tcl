# ============================================================================
# outline.tcl
# Die and core sized from the netlist
# ============================================================================

source $::env(FLOW_DIR)/scan.tcl

# The floorplan step resizes cells before any later step reads the barred
# list, so the list is applied here.
set_dont_use $::env(DONT_USE_CELLS)

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set target    $::env(CORE_UTIL_TARGET)
set aspect    $::env(DIE_ASPECT)

# ----------------------------------------------------------------------------
# Area entering placement
# ----------------------------------------------------------------------------

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    }
}

# The scan swap after the floorplan makes every chained flop larger.
set scan_area 0.0
foreach pair [scan_flops] {
    lassign $pair inst twin
    set scan_area [expr {$scan_area + [master_area $twin $dbu] - [master_area [$inst getMaster] $dbu]}]
}

set placed_area [expr {$cell_area + $scan_area + $macro_area}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die width steps by 0.54 um, the least that keeps the die at exactly
# 1.5 times its width with the core on whole sites (0.054) and rows (0.27).
set site_width   0.054
set row_height   0.27
set width_step   0.54
set margin_x     [expr {20 * $site_width}]
set margin_y     [expr {4 * $row_height}]

set best_width 0
set best_error 1.0
for {set steps 20} {$steps < 2000} {incr steps} {
    set width  [expr {$steps * $width_step}]
    set height [expr {$aspect * $width}]
    set core   [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
    set error  [expr {abs($placed_area / $core - $target)}]
    if {$error < $best_error} {
        set best_error $error
        set best_width $width
    }
}

set die_width   $best_width
set die_height  [expr {$aspect * $die_width}]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set utilization [expr {$placed_area / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Outline: cells %.1f um2, scan %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
          $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]
