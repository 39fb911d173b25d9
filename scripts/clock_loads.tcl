# ============================================================================
# clock_loads.tcl
# Load of every clock buffer on the final layout
# ============================================================================

# Inputs as for clock_check.tcl, at the slow corner only. CLOCK_LOADS names
# the list to write: instance, cell, pin and wire capacitance in fF.

proc need_file {path} {
    if {![file readable $path]} {
        puts "clock loads: cannot read $path"
        exit 2
    }
}

foreach library $::env(SLOW_LIB_FILES) {
    need_file $library
    read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    need_file $lef
    read_lef $lef
}
need_file $::env(CHECK_DEF)
read_def $::env(CHECK_DEF)
need_file $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Buffers on clock nets
# ----------------------------------------------------------------------------

# A buffer belongs to the tree when its output net is a clock net of the
# layout (the trunks, the builder's buffers, the SRAM spines and feeds).
set block [ord::get_db_block]
set list  [open $::env(CLOCK_LOADS) w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
        continue
    }
    set output [$inst findITerm Y]
    set net    [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    with_output_to_variable text [list report_net -digits 3 [$net getName]]
    if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap] ||
        ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
        puts "clock loads: unparsed report of net [$net getName]"
        exit 2
    }
    puts $list "[$inst getName] $master $pin_cap $wire_cap"
    incr count
}
close $list
puts "clock loads: $count clock buffers written to $::env(CLOCK_LOADS)"
