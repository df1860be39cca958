source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
load_corner $::env(SHEET_STAGE) $::env(SHEET_CORNER)
load_parasitics $::env(SHEET_CORNER)

proc path_to {pins delay} {
    set path [lindex [find_timing_paths -to $pins -path_delay $delay] 0]
    if {$path eq "" || [$path is_unconstrained]} {
        fail "no timed $delay path to [get_full_name $pins]"
    }
    return $path
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# pin centre in microns, and the die edge that the pin stands on
proc pin_place {port} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set box [$port getBBox]
    set side ""
    foreach {edge near} [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                            south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
        if {$near} {
            set side $edge
        }
    }
    if {$side eq ""} {
        fail "[$port getName] stands on no edge of the die"
    }
    return [list $side [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]]
}

# Port delays are read back from the timer's own SDC, because a path's first arrival also
# holds the input driving cell.
proc port_delays {} {
    set file $::env(SHEET_OUT).sdc
    write_sdc $file
    set stream [open $file]
    set delays {}
    foreach line [split [read $stream] \n] {
        if {![regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> kind value port]} {
            continue
        }
        foreach side {max min} {
            if {[string match "* -$side *" $line] || ![regexp { -(max|min) } $line]} {
                dict set delays $port $side $value
            }
        }
    }
    close $stream
    return $delays
}
set delays [port_delays]

proc delay {port side} {
    if {![dict exists $::delays $port $side]} {
        fail "no $side delay on $port in the constraints"
    }
    return [format %.3f [dict get $::delays $port $side]]
}

proc instance_of {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Each row also holds the lane's own constraints and slack, and the clock's arrival at the
# far end of each check, the early one from the setup check and the late one from the hold
# check.
set sheet [open $::env(SHEET_OUT) w]
puts $sheet [join {corner lane port early_ns late_ns register side x_um y_um delay_max_ns delay_min_ns
    setup_slack_ns hold_slack_ns clock_early_ns clock_late_ns} \t]
foreach port [dac_ports] {
    set pins [get_ports [$port getName]]
    set early [path_to $pins min]
    set late [path_to $pins max]
    puts $sheet [join [list $::env(SHEET_CORNER) dac [$port getName] [format %.3f [after_clock $early]] \
        [format %.3f [after_clock $late]] [instance_of [get_property $late startpoint]] {*}[pin_place $port] \
        [delay [$port getName] max] [delay [$port getName] min] [ns [$late slack]] [ns [$early slack]] \
        [ns [$late target_clk_delay]] [ns [$early target_clk_delay]]] \t]
}

# Feedback lanes: pin-to-flop delay less the fb_clk_i arrival at the capture flop. Data and
# clock start at different pins and share no path, so the worst case under OCV holds the late
# data against the early clock (the capture clock of the setup check) and the early data
# against the late clock (the capture clock of the hold check).
proc pin_to_flop {path} {
    set start [[lindex [$path points] 0] arrival]
    return [expr {([$path data_arrival_time] - $start) * 1e9}]
}
foreach port [feedback_ports] {
    foreach register [registers_ahead $port] {
        set data [get_pins [get_full_name [$register findITerm D]]]
        set late [path_to $data max]
        set early [path_to $data min]
        set late_offset [expr {[pin_to_flop $late] - [$late target_clk_delay] * 1e9}]
        set early_offset [expr {[pin_to_flop $early] - [$early target_clk_delay] * 1e9}]
        puts $sheet [join [list $::env(SHEET_CORNER) feedback [$port getName] [format %.3f $early_offset] \
            [format %.3f $late_offset] [instance_of [get_property $late endpoint]] {*}[pin_place $port] \
            [delay [$port getName] max] [delay [$port getName] min] \
            [ns [$late slack]] [ns [$early slack]] [ns [$late target_clk_delay]] [ns [$early target_clk_delay]]] \t]
    }
}
close $sheet

# The timer's pulse-width checks at the pin give the forwarded clock's high and low time, with
# the clock path that both edges share credited, and the minimum that the constraints set there.
if {[info exists ::env(SHEET_PULSE)]} {
    set report $::env(SHEET_PULSE).rpt
    report_check_types -min_pulse_width -verbose -digits 3 -net dac_clk_o -max_count 2 > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set widths {}
    foreach block [lrange [split [string map [list "Pin: " \x01] $text] \x01] 1 end] {
        if {![regexp {^(\S+)} $block -> pin] || $pin ne "dac_clk_o"} continue
        if {![regexp {([-\d.]+)\s+required pulse width \((high|low)\)\s+([-\d.]+)\s+actual pulse width} $block -> required level actual]} {
            fail "unread pulse-width check at dac_clk_o in $report"
        }
        dict set widths $level [list $actual $required]
    }
    if {[lsort [dict keys $widths]] ne {high low}} {
        fail "no high and low pulse-width check at dac_clk_o: the constraints set no minimum pulse width on it"
    }
    set stream [open $::env(SHEET_PULSE) w]
    puts $stream [join {corner port level width_ns minimum_ns} \t]
    foreach level {high low} {
        puts $stream [join [list $::env(SHEET_CORNER) dac_clk_o $level {*}[dict get $widths $level]] \t]
    }
    close $stream
}
