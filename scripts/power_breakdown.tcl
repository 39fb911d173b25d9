# ============================================================================
# power_breakdown.tcl
# Power of every cell at one corner
# ============================================================================

# With POWER_CLOCK_PASS set the session also writes the pin list and a
# second table, in which every pin off the clock nets is held still, for the
# clock pin part of the registers and SRAMs.

proc need_file {path} {
    if {![file readable $path]} {
        puts "power breakdown: cannot read $path"
        exit 2
    }
}

proc write_powers {path} {
    set table [open $path w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    puts $table "#design\t-\t[join [lrange [sta::design_power [sta::cmd_scene]] 0 3] \t]"
    close $table
}

set corner      $::env(POWER_CORNER)
set out         $::env(POWER_OUT)
set clock_ports $::env(POWER_CLOCK_PORTS)
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(POWER_LIBS) {
    need_file $library
    read_liberty $library
}
need_file $::env(POWER_DB)
read_db $::env(POWER_DB)
need_file $::env(POWER_SPEF)
read_spef $::env(POWER_SPEF)

set_cmd_units -time ns -capacitance fF

# Drivers and loads as in the functional constraints. No clock is defined,
# because every pin takes its activity from the workload.
set inputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports $clock_ports]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The file sets ::so::activity(NAME) to {density duty}, with the density in
# transitions a second and NAME the pin with dots for slashes. Only those
# lines are read. The loops that follow them call a timer command that this
# one lacks.
need_file $::env(POWER_ACTIVITY)
namespace eval ::so {}
set lines 0
set source [open $::env(POWER_ACTIVITY)]
while {[gets $source line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr lines
    }
}
close $source
if {$lines == 0} {
    puts "power breakdown: no activity in $::env(POWER_ACTIVITY)"
    exit 2
}

set annotated {}
set missing   {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            lappend missing $name
            continue
        }
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        lappend annotated $pin $name
    }
}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[get_property $port direction] eq "input" && [info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
puts "power breakdown: $lines activities read, [expr {[llength $annotated] / 2}] pins annotated,\
      [llength $missing] without activity"
set left [open $out/unannotated_$corner.txt w]
puts $left [join $missing \n]
close $left

write_powers $out/instances_$corner.tsv

if {![info exists ::env(POWER_CLOCK_PASS)] || $::env(POWER_CLOCK_PASS) eq "" || !$::env(POWER_CLOCK_PASS)} {
    exit 0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set pins  [open $out/pins.tsv w]
puts $pins "instance\tcell\tpin\tdirection\tnet"
foreach bterm [$block getBTerms] {
    puts $pins [join [list PIN - [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $pins [join [list [$inst getName] $master [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
    }
}
close $pins

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# From the clock ports through buffers and inverters (pin A) and clock gates
# (pin CLK), as the cell classes trace them
set pending {}
foreach port $clock_ports {
    lappend pending [[$block findBTerm $port] getNet]
}
set clock_nets [dict create]
while {[llength $pending]} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {!($pin eq "A" && [regexp {^(BUF|INV|CKINV)} $master]) && !($pin eq "CLK" && [regexp {^ICG} $master])} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
set list [open $out/clock_nets.txt w]
puts $list [join [lsort [dict keys $clock_nets]] \n]
close $list

# ----------------------------------------------------------------------------
# Clock pass
# ----------------------------------------------------------------------------

# Every pin off the clock nets keeps its duty, which weighs the state
# conditions of the tables, and loses its transitions.
set still 0
foreach {pin name} $annotated {
    if {[dict exists $clock_nets [string map {\\ {}} [get_full_name [$pin net]]]]} {
        continue
    }
    set_power_activity -pins $pin -density 0 -duty [lindex $::so::activity($name) 1]
    incr still
}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[get_property $port direction] eq "input" && $name ni $clock_ports && [info exists ::so::activity($name)]} {
        set_power_activity -input_ports $port -density 0 -duty [lindex $::so::activity($name) 1]
    }
}
puts "power breakdown: clock pass with [dict size $clock_nets] clock nets, $still pins held still"

write_powers $out/clock_$corner.tsv
