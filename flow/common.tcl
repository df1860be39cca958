set build $::env(BUILD_DIR)

proc read_libraries {} {
    read_liberty $::env(LIB_SLOW)
    foreach lib $::env(SRAM_LIBS) {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
}

# a constraint whose object query finds nothing is only a warning to the timer, so the
# queries are counted while the file is read and the stage stops on any empty one.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::empty_queries {}
    foreach query $queries {
        rename $query ::counted_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::counted_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::empty_queries "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ::counted_$query $query
    }
    if {$status} {
        error $message
    }
    if {[llength $::empty_queries]} {
        error "$file: [llength $::empty_queries] constraints match nothing: [join $::empty_queries {; }]"
    }
}

# the kit's wire values; a router hook may then tie estimates to the extraction rules
proc read_wire_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$::env(RC_HOOK) ne ""} {
        source $::env(RC_HOOK)
    }
}

# the cells that synthesis may not use are barred in every stage, since placement and repair
# resize and add cells too
proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_constraints $::env(FUNC_SDC)
    read_wire_rc
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# endpoints that the timer calls unconstrained, less those with a timed setup path: an
# asynchronous input under set_max_delay with its hold cut counts as unconstrained for hold
# alone, which is how it is meant.
proc unconstrained_endpoints {} {
    set report $::build/reports/unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $report
    set stream [open $report]
    set text [string trim [read $stream]]
    close $stream
    set listed {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend listed $name
        }
    }
    set count 0
    regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count
    if {$count != [llength $listed] || ($text ne "" && $count == 0)} {
        error "unread check_setup report $report"
    }
    set open_ends {}
    foreach name $listed {
        set objects [get_pins -quiet $name]
        if {![llength $objects]} {
            set objects [get_ports -quiet $name]
        }
        set timed 0
        foreach path [find_timing_paths -to $objects -path_delay max] {
            if {[$path slack] < 1e29} {
                set timed 1
            }
        }
        if {!$timed} {
            lappend open_ends $name
        }
    }
    return $open_ends
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}
