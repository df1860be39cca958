set build $::env(BACKEND_DIR)
file mkdir $build/reports

# Both corners in one session, for repair. Port sheets and views load one corner a session,
# because a generated clock mixes the corners' latencies where both are loaded.
proc load_corners {name {sdc ""}} {
    define_corners slow fast
    foreach corner {slow fast} lib [list $::env(LIB_SLOW) $::env(LIB_FAST)] {
        read_liberty -corner $corner $lib
        foreach sram $::env(SRAM_LIBS) {
            read_liberty -corner $corner $sram
        }
    }
    read_db $::build/$name.odb
    read_constraints [expr {$sdc eq "" ? $::env(FUNC_SDC) : $sdc}]
    read_wire_rc
}

# Port budgets refer to the register nearest the mean clock arrival, which the constraints
# pick when they are read, so a stage reads them again once its wires have parasitics.
proc reread_constraints {{sdc ""}} {
    read_constraints [expr {$sdc eq "" ? $::env(FUNC_SDC) : $sdc}]
}

proc load_corner {name corner} {
    read_liberty [expr {$corner eq "fast" ? $::env(LIB_FAST) : $::env(LIB_SLOW)}]
    foreach sram $::env(SRAM_LIBS) {
        read_liberty $sram
    }
    read_db $::build/$name.odb
    read_constraints $::env(FUNC_SDC)
    read_wire_rc
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bus_ports {name} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend ports [list $bit $bterm]
        }
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

proc dac_ports {} {
    return [bus_ports dac_data_o]
}

proc feedback_ports {} {
    return [bus_ports fb_data_i]
}

proc is_repeater {inst} {
    return [regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The register that drives an output port, through buffers and inverters.
proc register_behind {port} {
    set net [$port getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "[$port getName] has no register behind it"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            if {[[$inst getMaster] getName] ni [register_masters]} {
                fail "[$port getName] is driven by [$inst getName], not a register"
            }
            return $inst
        }
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
}

# The registers that an input port feeds, through buffers and inverters.
proc registers_ahead {port} {
    set found {}
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend nets [[$inst findITerm [output_pin $inst]] getNet]
            } elseif {[[$inst getMaster] getName] in [register_masters] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    if {![llength $found]} {
        fail "[$port getName] reaches no register"
    }
    return $found
}

proc register_masters {} {
    if {![info exists ::register_masters]} {
        set ::register_masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {__s?df\w+_\d+$} [$master getName]]} {
                    lappend ::register_masters [$master getName]
                }
            }
        }
    }
    return $::register_masters
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend found $iterm
        }
    }
    return $found
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    return ""
}

proc clock_muxes {} {
    set found {}
    foreach tree {core fb apb} {
        set inst [[ord::get_db_block] findInst "u_${tree}_clk_mux.u_cell"]
        if {$inst eq "NULL"} {
            fail "no clock mux u_${tree}_clk_mux.u_cell"
        }
        lappend found $inst
    }
    return $found
}

# Extracted wires on a routed database, estimates before that.
proc load_parasitics {corner} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set rules [expr {$corner eq "fast" ? $::env(RCX_RULES_FAST) : $::env(RCX_RULES_SLOW)}]
        extract_parasitics -ext_model_file $rules -for_timing
    } else {
        estimate_parasitics -placement
    }
    return $routed
}

# The router's own checker, counted from its report, which it leaves empty when clean.
proc router_markers {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} {
        fail "the router's check wrote no report $report"
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}

# A delay cell in front of a load pin, on a net of its own, and its removal.
proc insert_delay {load master name} {
    set net [$load getNet]
    lassign [center [$load getInst]] x y
    set cell [odb::dbInst_create [ord::get_db_block] $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set inner [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $load connect $inner
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $inner
    estimate_parasitics -placement
    return $cell
}

proc remove_delay {cell load} {
    set inner [$load getNet]
    $load connect [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $inner
    estimate_parasitics -placement
}

# Data time after the edge of the output's clock at the pins, with the common part of the
# tree credited as the timer credits it.
proc after_clock {path} {
    set clock [expr {[$path target_clk_arrival] - [$path target_clk_time]}]
    return [expr {([$path data_arrival_time] - $clock - [$path crpr]) * 1e9}]
}

# Settings of the router itself come from the tool include, since they name none of
# OpenROAD's commands.
proc router_settings {} {
    if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
        source $::env(ROUTER_SETTINGS)
    }
}

# Worst and total slack of setup and hold, a line for each corner of the session.
proc timing_summary {stage corners} {
    set report [open $::build/reports/${stage}_timing.txt w]
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set line [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $stage $corner \
            [worst_slack -max {*}$scene] [total_negative_slack -max {*}$scene] \
            [worst_slack -min {*}$scene] [total_negative_slack -min {*}$scene]]
        puts $line
        puts $report $line
    }
    close $report
}

# Clock pins of the registers and SRAMs on a clock. A pin tied to a constant (the clock of
# an SRAM's unused port, behind any buffers that repair put on the tie net) has no arrival
# and is left out, and ::tied_clock_pins lists it.
proc clock_sinks {clock} {
    set found {}
    set ::tied_clock_pins {}
    set block [ord::get_db_block]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
        set source ""
        set net [$iterm getNet]
        while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
            set source [$driver getInst]
            if {![is_repeater $source]} break
            set net [[lindex [input_iterms $source] 0] getNet]
        }
        if {$source ne "" && [string match *__conb_* [[$source getMaster] getName]]} {
            lappend ::tied_clock_pins $name
        } else {
            lappend found $pin
        }
    }
    return $found
}
