set out $::env(SRAM_PATHS_OUT)
set spef $::env(SRAM_PATHS_SPEF)

# one corner a session
read_liberty $::env(SRAM_PATHS_CELL_LIB)
foreach lib $::env(SRAM_PATHS_SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SRAM_PATHS_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $spef

# constraints, loaded as sign-off loads them
# The SDC places its port delays from clock arrivals, so it is read after the parasitics. The
# SPEF is read once more afterwards, since loads set by the SDC do not reach nets whose reduced
# model the arrivals already built.
set ::clock_tree_built 1
source $::env(SRAM_PATHS_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# A report with -through or -from before the first unfiltered update of the timing graph had
# not ended after an hour on this layout, so the whole graph is timed first. The reports then
# take a second.
worst_slack -max
worst_slack -min

set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {![llength $macros]} {
    puts "Error: no SRAM instance in $::env(SRAM_PATHS_NETLIST)"
    exit 1
}
set names [lsort [lmap macro $macros {get_full_name $macro}]]
set stream [open $out/macros.txt w]
puts $stream [join $names \n]
close $stream

# read data into the registers
set read_pins {}
set port_pins {}
foreach name $names {
    lappend read_pins {*}[get_pins $name/dout0*]
    foreach pattern {csb0 web0 wmask0* addr0* din0*} {
        lappend port_pins {*}[get_pins $name/$pattern]
    }
}
set registers {}
foreach pin [get_fanout -from $read_pins -endpoints_only -flat] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend registers $pin
    }
}
if {[llength $registers]} {
    report_checks -through $read_pins -to $registers -path_delay max -group_path_count 1 \
        -format full_clock_expanded -digits 4 > $out/read.rpt
} else {
    set stream [open $out/read.rpt w]
    puts $stream "no register in the fanout of dout0"
    close $stream
}

# macro inputs
report_checks -to $port_pins -path_delay max -group_path_count 1 -format full_clock_expanded -digits 4 > $out/input_setup.rpt
report_checks -to $port_pins -path_delay min -group_path_count 1 -format full_clock_expanded -digits 4 > $out/input_hold.rpt

# clk0 period
close [open $out/period.rpt w]
foreach name $names {
    set net [get_nets -of_objects [get_pins $name/clk0]]
    report_check_types -min_period -net $net -verbose -digits 4 >> $out/period.rpt
}

# clk0 high and low time
# The timer's own pulse-width report leaves out every clock that a path exception starts from,
# which is core_clk in the functional mode. The width is therefore taken from the clock
# arrivals at the pin, both edges early or both late, since the edges share the whole tree.
set stream [open $out/clock.rpt w]
proc width_arcs {pin} {
    set needed {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "width"} continue
        foreach arc [$edge timing_arcs] {
            dict set needed [$arc from_edge_name] [expr {[tcl::mathfunc::max {*}[$edge arc_delays $arc]] * 1e9}]
        }
    }
    $edges finish
    return $needed
}

foreach name $names {
    set pin [get_pins $name/clk0]
    set needed [width_arcs $pin]
    if {[dict size $needed] != 2} {
        puts $stream "width $name/clk0 none: the view has no high and low time"
        continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set arrivals {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late fall_early fall_late]} continue
        foreach {edge early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
            if {$early ne "---"} {
                dict set arrivals $clock $edge [list $early $late]
            }
        }
    }
    if {![dict size $arrivals]} {
        puts $stream "width $name/clk0 none: no clock arrival read\n$text"
        continue
    }
    dict for {clock edges} $arrivals {
        if {[dict size $edges] != 2} {
            puts $stream "width $name/clk0 none: $clock reaches it on one edge only"
            continue
        }
        set period [expr {[get_property [get_clocks $clock] period]}]
        foreach {level opens closes} {high rise fall low fall rise} {
            set actual {}
            foreach side {0 1} {
                set apart [expr {[lindex [dict get $edges $closes] $side] - [lindex [dict get $edges $opens] $side]}]
                lappend actual [expr {fmod($apart + 2 * $period, $period)}]
            }
            set actual [tcl::mathfunc::min {*}$actual]
            set required [dict get $needed $opens]
            puts $stream [format "width %s/clk0 %s %s required %.4f actual %.4f slack %.4f" \
                $name $level $clock $required $actual [expr {$actual - $required}]]
        }
    }
}
close $stream
puts "sram paths done"
