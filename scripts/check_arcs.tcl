# ============================================================================
# check_arcs.tcl
# Flat timing reports of the routed macro at the arc points
# ============================================================================

# check_arcs.py sets the inputs (ARCS_*) and reads the reports.

proc need_file {path} {
    if {![file readable $path]} {
        puts "ARCS ERROR cannot read $path"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(ARCS_LIBS) {
    need_file $library
    read_liberty $library
}
if {[info commands read_lef] ne ""} {
    foreach lef $::env(ARCS_LEFS) {
        need_file $lef
        read_lef $lef
    }
}
need_file $::env(ARCS_NETLIST)
read_verilog $::env(ARCS_NETLIST)
link_design $::env(ARCS_TOP)

need_file $::env(ARCS_SPEF)
read_spef $::env(ARCS_SPEF)

set ::clock_tree_built 1
need_file $::env(ARCS_SDC)
read_sdc $::env(ARCS_SDC)

# The reset pins' paths in mode func run through the synchronizers' clears,
# so flat timing uses those arcs, as the model writer does.
set sta_preset_clear_arcs_enabled 1

# The model leaves uncertainty to the integrating design.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ----------------------------------------------------------------------------
# Arc points
# ----------------------------------------------------------------------------

set clock_names {}
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lappend clock_names $port
    puts "CLOCK [get_name $clock] $port [$clock period] [join [$clock waveform]]"
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
        lappend data_inputs $port
    }
}

set_input_transition $::env(ARCS_CLOCK_SLEW) [get_ports $clock_names]
set_input_transition $::env(ARCS_DATA_SLEW)  $data_inputs
set_load $::env(ARCS_LOAD) [all_outputs]

# ----------------------------------------------------------------------------
# Checks at the inputs
# ----------------------------------------------------------------------------

# Each input is launched at one clock at a time, with no input delay, and
# only paths captured by that clock are reported.
if {$::env(ARCS_PART) eq "checks"} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set_input_delay 0 -clock $clock $data_inputs
        foreach port $data_inputs {
            foreach edge {rise fall} {
                foreach side {max min} {
                    with_output_to_variable text [list report_checks -${edge}_from $port -to $clock \
                                                      -path_delay $side -digits 3]
                    puts "QUERY [get_full_name $port] $name $edge $side"
                    puts $text
                    puts "END"
                }
            }
        }
        unset_input_delay -clock $clock $data_inputs
    }
}

# ----------------------------------------------------------------------------
# Delays at the outputs and in the trees
# ----------------------------------------------------------------------------

# The model carries no derate on its delays, since the integrating design
# derates them as cell delays. Only its checks include the macro's derates.
if {$::env(ARCS_PART) eq "delays"} {
    unset_timing_derate

    foreach port [all_outputs] {
        with_output_to_variable text [list report_arrival -digits 3 $port]
        puts "ARRIVAL [get_full_name $port] registers"
        puts $text
        puts "END"
    }

    foreach clock [all_clocks] {
        with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
        puts "LATENCY [get_name $clock]"
        puts $text
        puts "END"
    }

    # Inputs that reach an output through cells, such as an asynchronous
    # clear and its register, are timed one at a time from a clock of their
    # own.
    create_clock -name arcs_input -period 10000
    foreach port $data_inputs {
        set outputs {}
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set name [get_full_name $pin]
            if {[llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "output"} {
                lappend outputs [get_ports $name]
            }
        }
        if {![llength $outputs]} {
            continue
        }
        set_input_delay 0 -clock arcs_input $port
        foreach output $outputs {
            with_output_to_variable text [list report_arrival -digits 3 $output]
            puts "ARRIVAL [get_full_name $output] [get_full_name $port]"
            puts $text
            puts "END"
        }
        unset_input_delay -clock arcs_input $port
    }
}

puts "ARCS DONE"
