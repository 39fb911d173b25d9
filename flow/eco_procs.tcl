# ============================================================================
# eco_procs.tcl
# Netlist edit commands of a functional ECO
# ============================================================================

source $::env(FLOW_DIR)/scan.tcl

namespace eval eco {
    variable created_nets  {}
    variable created_insts {}
    variable new_flops     {}
    variable removed       {}
    variable removed_flops {}
    variable touched       {}
}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

proc eco::fail {message} {
    error "ECO: $message"
}

# The database escapes the brackets of flat names (u_regport.hs_addr\[3\]),
# while a netlist read without escapes gives them bare. Names are looked up
# as given first, and new names take the escaped form of the release.
proc eco::escaped {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    string map {[ \\[ ] \\]} $name
}

proc eco::inst {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [eco::escaped $name]]
    }
    if {$inst eq "NULL"} {
        eco::fail "no instance $name"
    }
    return $inst
}

proc eco::net {name} {
    set block [ord::get_db_block]
    set net   [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [eco::escaped $name]]
    }
    if {$net eq "NULL"} {
        eco::fail "no net $name"
    }
    return $net
}

proc eco::unused {kind name} {
    set block [ord::get_db_block]
    foreach form [list $name [eco::escaped $name]] {
        if {[$block find$kind $form] ne "NULL"} {
            eco::fail "[string tolower $kind] $name exists"
        }
    }
}

proc eco::pin {inst_name pin_name} {
    set iterm [[eco::inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        eco::fail "no pin $pin_name on $inst_name"
    }
    return $iterm
}

proc eco::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        eco::fail "no cell $name"
    }
    return $master
}

proc eco::touch {net} {
    if {$net ne "NULL"} {
        dict set eco::touched [$net getName] 1
    }
}

# A net has one driver: an output pin or an input port.
proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc eco::place_record {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient]
}

# ----------------------------------------------------------------------------
# Nets and cells
# ----------------------------------------------------------------------------

proc eco_net_create {name} {
    eco::unused Net $name
    set name [eco::escaped $name]
    odb::dbNet_create [ord::get_db_block] $name
    lappend eco::created_nets $name
}

proc eco_inst_create {name master_name} {
    set master [eco::master $master_name]
    eco::unused Inst $name
    if {[$master isSequential]} {
        eco::fail "$name: $master_name is a register, which eco_flop_create makes"
    }
    set name [eco::escaped $name]
    odb::dbInst_create [ord::get_db_block] $master $name
    lappend eco::created_insts $name
}

proc eco_inst_delete {name} {
    set inst [eco::inst $name]
    if {[[$inst getMaster] isSequential]} {
        eco::fail "$name is a register, which eco_flop_delete removes"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK}} {
            eco::touch [$iterm getNet]
        }
    }
    eco::forget [$inst getName] [eco::place_record $inst]
    odb::dbInst_destroy $inst
}

# An instance made and removed within the patch leaves no trace.
proc eco::forget {name record} {
    set index [lsearch -exact $eco::created_insts $name]
    if {$index >= 0} {
        set eco::created_insts [lreplace $eco::created_insts $index $index]
        set eco::new_flops [lsearch -all -inline -not -index 0 $eco::new_flops $name]
    } else {
        dict set eco::removed $name $record
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# An input port keeps a buffer of its own in front of all logic, so a new
# load on a port net is moved behind a buffer that the patch adds once for
# that port. The release's own port cell can't serve: on the register port it
# is often an inverter that repair put there.
proc eco::port_side {net} {
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq "" || [$net getSigType] ne "SIGNAL"} {
        return $net
    }
    set name   eco_port_[string map {[ _ ] "" \\ ""} $port]
    set buffer [[ord::get_db_block] findInst $name]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create [ord::get_db_block] [eco::master BUFx2_ASAP7_75t_R] $name]
        lappend eco::created_insts $name
        set inner [odb::dbNet_create [ord::get_db_block] ${name}_net]
        lappend eco::created_nets ${name}_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        eco::touch $net
        puts "ECO: port $port gets buffer $name"
    }
    return [[$buffer findITerm Y] getNet]
}

proc eco_pin_connect {inst_name pin_name net_name} {
    set iterm [eco::pin $inst_name $pin_name]
    set net   [eco::net $net_name]
    if {![$iterm isOutputSignal]} {
        set net      [eco::port_side $net]
        set net_name [$net getName]
    }
    set held  [$iterm getNet]
    if {$held ne "NULL"} {
        if {[$held getName] eq $net_name} {
            return
        }
        eco::fail "$inst_name/$pin_name is on [$held getName], so it cannot join $net_name"
    }
    if {[$iterm isOutputSignal] && [eco::driver $net] ne "NULL"} {
        eco::fail "$net_name has a driver, so $inst_name/$pin_name cannot drive it"
    }
    $iterm connect $net
    eco::touch $net
}

proc eco_pin_disconnect {inst_name pin_name} {
    set iterm [eco::pin $inst_name $pin_name]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        puts "ECO: $inst_name/$pin_name is open already"
        return
    }
    eco::touch $net
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Scan flops come as the SDFH twin of a DFFHQN master, or as the SDFH
# master given, with SE on scan_en. Synchronizer stages, and flops without a
# twin, stay plain flops off the chains, as in the scan swap. Clock and
# chain are joined later, once the flop is placed.
proc eco_flop_create {name master_name clock} {
    set block  [ord::get_db_block]
    set master [eco::master $master_name]
    if {$clock ni {clk reg_clk}} {
        eco::fail "$name: no clock $clock"
    }
    eco::unused Inst $name
    if {![$master isSequential] || [$master findMTerm CLK] eq "NULL"} {
        eco::fail "$name: $master_name is no flop"
    }
    set name [eco::escaped $name]

    set twin [scan_twin $master]
    if {[string match SDFH* $master_name]} {
        set twin $master
    }
    set scan [expr {$twin ne "NULL"}]
    foreach pattern $::plain_flop_patterns {
        if {[string match $pattern $name]} {
            set scan 0
        }
    }
    if {!$scan && [$master findMTerm SI] ne "NULL"} {
        eco::fail "$name stays off the chains, but $master_name is a scan flop"
    }

    if {$scan} {
        set flop [odb::dbInst_create $block $twin $name]
        set enable [[$block findBTerm scan_en] getNet]
        [$flop findITerm SE] connect $enable
        eco::touch $enable
    } else {
        odb::dbInst_create $block $master $name
    }
    lappend eco::created_insts $name
    lappend eco::new_flops [list $name $clock $scan]
}

# The nets on SI and QN are kept by name, so that the chain can be closed
# from the flop before to the one after.
proc eco_flop_delete {name} {
    set inst [eco::inst $name]
    if {![[$inst getMaster] isSequential]} {
        eco::fail "$name is no register"
    }
    set nets {}
    foreach pin {SI QN} {
        set iterm [$inst findITerm $pin]
        set net   [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        dict set nets $pin [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK}} {
            eco::touch [$iterm getNet]
        }
    }
    set name [$inst getName]
    if {[dict get $nets SI] ne ""} {
        lappend eco::removed_flops [list $name [dict get $nets SI] [dict get $nets QN]]
    }
    eco::forget $name [eco::place_record $inst]
    odb::dbInst_destroy $inst
}
