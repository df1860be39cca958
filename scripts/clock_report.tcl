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
