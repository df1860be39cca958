source flow/common.tcl

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set top $::env(DESIGN_TOP)
read_liberty [expr {$corner eq "fast" ? $::env(LIB_FAST) : $::env(LIB_SLOW)}]
foreach sram [expr {$corner eq "fast" ? $::env(SRAM_LIBS_FAST) : $::env(SRAM_LIBS_SLOW)}] {
    read_liberty $sram
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

proc read_table {file} {
    set stream [open $file]
    set rows [lmap line [split [string trim [read $stream]] \n] {split $line \t}]
    close $stream
    return $rows
}

# flat netlist
if {$side eq "flat"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $top
    read_spef $::env(CHECK_SPEF)
    read_constraints $::env(CHECK_SDC)

    # every driver that the SPEF leaves out must drive nothing
    set report $work/unannotated.txt
    report_parasitic_annotation -report_unannotated > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "unread annotation report $report"
    }
    set drivers [lmap line [lrange [split [string trim $text] \n] 1 end] {string trim $line}]
    set drivers [lsearch -all -inline -not -regexp $drivers {^Found |^$}]
    if {[llength $drivers] != $count} {
        fail "annotation report $report lists [llength $drivers] of $count drivers"
    }
    foreach name $drivers {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
            fail "$name drives [get_full_name $net] and has no parasitics in $::env(CHECK_SPEF)"
        }
    }

    # rising clock arrival at each reference register, early and late
    set stream [open $work/reference_arrivals.tsv w]
    foreach row [read_table $work/references.tsv] {
        lassign $row clock name
        set pin [get_pins $name]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
                || ![string is double -strict $early] || ![string is double -strict $late]} {
            fail "no rising $clock arrival read at $name: $text"
        }
        puts $stream [join [list $clock $name $early $late] \t]
    }
    close $stream
}

# one instance of the model
# The wrapper's buses follow the model's own bit order, since a bus connects bit by bit in order.
if {$side eq "model"} {
    read_liberty $::env(CHECK_MODEL)
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
        fail "the model holds [llength $cells] cells named $top"
    }
    set ports {}
    set iterator [[lindex $cells 0] liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set name [$port name]
        set direction [sta::liberty_port_direction $port]
        if {$direction ni {input output}} {
            fail "model pin $name is $direction"
        }
        if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            set base $name
            set bit ""
        }
        dict lappend ports $base [list $direction $bit]
    }
    $iterator finish

    set declarations {}
    set connections {}
    dict for {base bits} $ports {
        lassign [lindex $bits 0] direction first
        set range [expr {$first eq "" ? "" : "\[$first:[lindex $bits end 1]\] "}]
        lappend declarations "    $direction $range$base;"
        lappend connections "        .$base\($base\)"
    }
    set wrapper [open $work/model_wrapper.v w]
    puts $wrapper "module model_wrapper ([join [dict keys $ports] {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "    $top u_model (\n[join $connections ,\n]\n    );"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/model_wrapper.v
    link_design model_wrapper
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [get_pins -quiet "u_model/$name"]
        if {[llength $pin] != 1 || [get_full_name [get_nets -of_objects $pin]] ne $name} {
            fail "wrapper port $name does not reach the model pin of its name"
        }
    }
    read_constraints $::env(CHECK_SDC)
}

if {$side ni {flat model}} {
    fail "unknown side $side"
}

# Setup and hold slack from each input, per edge at the port, and the late and early arrival
# at each output. An output is not compared by slack, because flat timing credits its check
# with the clock path that the launching register shares with the reference register, which
# a model cannot hold. Paths that end under a set_max_delay or set_min_delay are kept apart
# as bounds, and a clock's source port is only marked, since paths from it are its clock's.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set stream [open $work/$side.tsv w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && $name in $clock_ports} {
        puts $stream [join [list $name $direction clock both none] \t]
        continue
    }
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set checks {setup max hold min}
            set option -${edge}_from
        } else {
            set checks {max_arrival max min_arrival min}
            set option -${edge}_to
        }
        foreach {check delay} $checks {
            set worst [dict create $check "" ${delay}_bound ""]
            foreach path [find_timing_paths $option $port -path_delay $delay] {
                if {[$path is_unconstrained]} continue
                set kind [expr {[$path is_path_delay] ? "${delay}_bound" : $check}]
                set value [expr {$direction eq "input" ? [$path slack] : [$path data_arrival_time]}]
                set old [dict get $worst $kind]
                if {$old eq "" || ($delay eq "max" && $direction eq "output" ? $value > $old : $value < $old)} {
                    dict set worst $kind $value
                }
            }
            dict for {kind value} $worst {
                puts $stream [join [list $name $direction $kind $edge [expr {$value eq "" ? "none" : [ns $value]}]] \t]
            }
        }
    }
}
close $stream
