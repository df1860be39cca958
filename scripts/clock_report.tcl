source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
load_corner $::env(CLOCK_STAGE) $::env(CLOCK_CORNER)
load_parasitics $::env(CLOCK_CORNER)

set table [open $::env(CLOCK_OUT) w]
puts $table "corner\tclock\tpin\tearly_ns\tlate_ns\tslew_ns"
foreach clock $::env(CLOCK_TREES) {
    set sinks [clock_sinks $clock]
    if {![llength $sinks]} {
        fail "$clock reaches no register"
    }
    foreach name $::tied_clock_pins {
        puts $table [format "%s\t%s\t%s\ttied\ttied\ttied" $::env(CLOCK_CORNER) $clock $name]
    }
    foreach pin $sinks {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $::env(CLOCK_CORNER) $clock [get_full_name $pin] $early $late $slew]
    }
}
close $table

# latest sink of each tree, stage by stage back to its clock pin
set stages [open $::env(CLOCK_OUT).path w]
puts $stages "corner\tclock\tpin\tcell\tx_um\ty_um\tarrival_ns\twire_ns\tcell_ns"
proc edge_arrival {pin edge} {
    return [get_property $pin arrival_max_$edge]
}
foreach clock $::env(CLOCK_TREES) {
    set latest ""
    set worst -1.0
    foreach pin [clock_sinks $clock] {
        set late [get_property $pin arrival_max_rise]
        if {$late > $worst} {
            set worst $late
            set latest $pin
        }
    }
    set pin $latest
    set edge rise
    set rows {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set at [edge_arrival $pin $edge]
        if {![llength $driver]} {
            set port [get_ports -of_objects $net]
            set start [edge_arrival $port $edge]
            lappend rows [list [get_full_name $pin] "" "" "" $at [expr {$at - $start}] ""]
            lappend rows [list [get_full_name $port] port "" "" $start "" ""]
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        lassign [center [[ord::get_db_block] findInst [get_full_name $cell]]] x y
        set out [edge_arrival $driver $edge]
        if {[regexp {inv} $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set input ""
        foreach name {CLK A0 A} {
            set candidate [get_pins -quiet [get_full_name $cell]/$name]
            if {[llength $candidate]} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            error "no clock input found on [get_full_name $cell]"
        }
        lappend rows [list [get_full_name $pin] "" "" "" $at [expr {$at - $out}] ""]
        lappend rows [list [get_full_name $driver] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] $out "" [expr {$out - [edge_arrival $input $edge]}]]
        set pin $input
    }
    foreach row [lreverse $rows] {
        lassign $row name master x y at wire delay
        puts $stages [join [list $::env(CLOCK_CORNER) $clock $name $master \
            [expr {$x eq "" ? "" : [format %.1f $x]}] [expr {$y eq "" ? "" : [format %.1f $y]}] \
            [format %.3f $at] [expr {$wire eq "" ? "" : [format %.3f $wire]}] [expr {$delay eq "" ? "" : [format %.3f $delay]}]] "\t"]
    }
}
close $stages
