source flow/common.tcl
source flow/backend.tcl

set step $::env(SDC_STEP)
set corner $::env(SDC_CORNER)
set work $::env(SDC_WORK)
set ::clock_tree_built 1
read_liberty [expr {$corner eq "fast" ? $::env(LIB_FAST) : $::env(LIB_SLOW)}]
foreach sram $::env(SRAM_LIBS) {
    read_liberty $sram
}
read_db $build/$::env(SDC_STAGE).odb
load_parasitics $corner

proc read_table {file} {
    set stream [open $file]
    set rows [lmap line [split [string trim [read $stream]] \n] {split $line \t}]
    close $stream
    return $rows
}

# At ff the block's file counts from the registers that the chip's file names, those nearest
# the mean at ss, so at_mean_arrival is bound to them once the sign-off command's file has
# defined it. The ff mean itself is in the chip's file as each register's offset.
proc bind_references {command code result operation} {
    if {[string match */signoff/sdc.tcl [lindex $command end]]} {
        proc ::at_mean_arrival {clock} {
            if {![dict exists $::bound $clock]} {
                error "no reference register for $clock at ss"
            }
            set ::bound_used 1
            return [list -clock $clock -reference_pin [get_pins [dict get $::bound $clock]]]
        }
    }
}

if {$step eq "reference" && $corner eq "fast"} {
    set bound {}
    foreach row [read_table $work/reference.tsv] {
        dict set bound [lindex $row 0] [lindex $row 1]
    }
    trace add execution source leave bind_references
}
read_constraints $::env(SDC_FILE)

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

proc signed {value} {
    return [format %+.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
}

# clock arrival at a register's clock pin, midway between early and late, as the mean counts it
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
    if {![regexp $pattern $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no rising $clock arrival read at [get_full_name $pin]: $text"
    }
    return [format %.4f [expr {($early + $late) / 2}]]
}

# worst setup and hold slack of every port, and of the whole design
proc port_slacks {file} {
    set stream [open $file w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set row [list [get_full_name $port]]
        foreach delay {max min} {
            set worst ""
            foreach path [find_timing_paths $side $port -path_delay $delay] {
                if {![$path is_unconstrained] && ($worst eq "" || [$path slack] < $worst)} {
                    set worst [$path slack]
                }
            }
            lappend row [expr {$worst eq "" ? "none" : [ns $worst]}]
        }
        puts $stream [join $row \t]
    }
    puts $stream [join [list design [format %.4f [worst_slack -max]] [format %.4f [worst_slack -min]]] \t]
    close $stream
}

proc mean_clocks {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set clocks {}
    foreach {match clock} [regexp -all -inline {at_mean_arrival\s+([^\s\]]+)} $text] {
        lappend clocks $clock
    }
    return [lsort -unique $clocks]
}

# the block's slack at ff, against the registers bound above
if {$step eq "reference" && $corner eq "fast"} {
    if {[llength [mean_clocks $::env(SDC_FILE)]] && ![info exists ::bound_used]} {
        fail "$::env(SDC_FILE) was read at ff without the reference registers of ss"
    }
    port_slacks $::env(SDC_TABLE)
    exit 0
}

# reference register of each clock, the one nearest its mean arrival at this corner
if {$step eq "reference"} {
    set stream [open $work/reference.tsv w]
    foreach clock [mean_clocks $::env(SDC_FILE)] {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4} {
            fail "at_mean_arrival $clock gave no reference pin: $words"
        }
        set pin [lindex $words 3]
        puts $stream [join [list $clock [get_full_name $pin] [format %.4f [mean_clock_arrival $clock]] [clock_arrival $pin $clock]] \t]
    }
    close $stream
    port_slacks $::env(SDC_TABLE)
    exit 0
}

if {$step eq "check"} {
    port_slacks $::env(SDC_TABLE)
    exit 0
}

if {$step ne "write"} {
    fail "unknown step $step"
}

# the same registers at this corner
set references {}
foreach row [read_table $work/reference.tsv] {
    lassign $row clock name mean arrival
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "reference pin $name is not in the design"
    }
    dict set references $clock [dict create pin $name slow_mean $mean slow_offset [expr {$arrival - $mean}] \
        fast_mean [format %.4f [mean_clock_arrival $clock]] fast_offset [expr {[clock_arrival $pin $clock] - [mean_clock_arrival $clock]}]]
}

# chip sdc
# The block's file is run line by line in a child interpreter, whose SDC commands only
# record themselves with their values, so comments and order stay those of the block.
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
    set_clock_transition set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
    set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
}
set exception_commands {set_case_analysis set_clock_groups set_disable_timing set_false_path set_max_delay set_min_delay set_multicycle_path}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs all_registers current_design}
set lines {}
set comments {}
set notes {}
set spaced 0

proc word {value} {
    if {[string index $value 0] eq "\[" && [string index $value end] eq "\]" && [info complete $value]} {
        return $value
    }
    if {[regexp {^-?\d+\.\d{7,}$} $value]} {
        set value [string trimright [string trimright [format %.6f $value] 0] .]
    }
    return [list $value]
}

proc put {line} {
    if {$::spaced && [llength $::lines]} {
        lappend ::lines ""
    }
    set ::spaced 0
    lappend ::lines $line
}

proc record {command args} {
    if {$command in $::exception_commands && ![llength $::comments]} {
        error "$command has no reason written above it"
    }
    foreach line $::comments {
        put $line
    }
    set ::comments {}
    foreach clock $::notes {
        set reference [dict get $::references $clock]
        put [format "# %s budgets count from its mean arrival at the registers, %.3f ns at ss_100C_1v60 and %.3f ns at ff_n40C_1v95." \
            $clock [dict get $reference slow_mean] [dict get $reference fast_mean]]
        put [format "# the reference register is the one nearest that mean at ss, %s ns off it there and %s ns at ff." \
            [signed [dict get $reference slow_offset]] [signed [dict get $reference fast_offset]]]
    }
    set ::notes {}
    put [join [concat $command [lmap value $args {word $value}]]]
    return ""
}

# Bus members are folded back into name[*] where the query found the whole bus.
proc expanded {command arguments} {
    set names [lsort -dictionary [lmap object [$command {*}$arguments] {get_full_name $object}]]
    set members {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict lappend members $bus $name
        }
    }
    set folded {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            if {[llength [dict get $members $bus]] == [llength [get_ports -quiet "$bus\[*\]"]]} {
                if {"$bus\[*\]" ni $folded} {
                    lappend folded "$bus\[*\]"
                }
                continue
            }
        }
        lappend folded $name
    }
    return "\[$command {[join $folded]}\]"
}

proc query {command args} {
    if {"-filter" in $args} {
        return [expanded $command $args]
    }
    return "\[[join [concat $command [lmap value $args {word $value}]]]\]"
}

proc reference {clock} {
    if {![dict exists $::references $clock]} {
        error "no reference register for $clock"
    }
    if {$clock ni $::noted} {
        lappend ::notes $clock
        lappend ::noted $clock
    }
    return [list -clock $clock -reference_pin "\[get_pins [list [dict get $::references $clock pin]]\]"]
}

proc skip_source {path} {
    if {![string match */signoff/sdc.tcl $path]} {
        error "source $path: only the sign-off command's signoff/sdc.tcl may be sourced"
    }
    return ""
}

set noted {}
set chip [interp create -safe]
$chip eval {proc unknown {command args} {error "$command is not an SDC command"}}
$chip eval {set ::clock_tree_built 1}
foreach command $constraint_commands {
    interp alias $chip $command {} record $command
}
foreach command $query_commands {
    interp alias $chip $command {} query $command
}
interp alias $chip at_mean_arrival {} reference
interp alias $chip source {} skip_source

set stream [open $::env(SDC_FILE)]
set text [read $stream]
close $stream
set command ""
foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$command eq "" && $trimmed eq ""} {
        set spaced 1
        continue
    }
    if {$command eq "" && [string index $trimmed 0] eq "#"} {
        lappend comments $trimmed
        continue
    }
    append command $line \n
    if {[info complete $command]} {
        if {[catch {$chip eval $command} message]} {
            fail "$::env(SDC_FILE): $message, in: [string trim $command]"
        }
        set command ""
    }
}
if {$command ne ""} {
    fail "$::env(SDC_FILE): unfinished command at the end: [string trim $command]"
}
interp delete $chip
foreach line $comments {
    put $line
}

set out [open $::env(SDC_OUT) w]
puts $out "# written by make handoff from $::env(SDC_FILE) with scripts/chip_sdc.tcl"
puts $out [join $lines \n]
close $out
port_slacks $::env(SDC_TABLE)
