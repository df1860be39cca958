source flow/common.tcl
load_stage 5_scan

set block [ord::get_db_block]
set site_width [ord::microns_to_dbu $::env(SITE_WIDTH)]

# placed bands
# each read register of a capture bank goes into the band of its data channel, in the row
# nearest its macro and as close as it gets to its dout0 pin, so the pin sees a short wire
# under its 27.6 fF limit. the registers stay FIRM through global placement, which then
# places their logic around them.
proc row_slots {rows} {
    set slots {}
    foreach row $rows {
        set box [$row getBBox]
        dict set slots [$box yMin] [list [$box xMin] [$box xMax] {}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[dict exists $slots [$box yMin]]} {
            lassign [dict get $slots [$box yMin]] low high taken
            lappend taken [list [$box xMin] [$box xMax]]
            dict set slots [$box yMin] [list $low $high $taken]
        }
    }
    return $slots
}

proc free_at {taken x width} {
    foreach span $taken {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            return 0
        }
    }
    return 1
}

proc place_in_band {inst target_x order slots_name} {
    upvar $slots_name slots
    set width [[$inst getMaster] getWidth]
    foreach y $order {
        lassign [dict get $slots $y] low high taken
        set start [expr {$low + (($target_x - $width / 2 - $low) / $::site_width) * $::site_width}]
        for {set step 0} {$step < 200} {incr step} {
            foreach x [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
                if {$x < $low || $x + $width > $high || ![free_at $taken $x $width]} continue
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend taken [list $x [expr {$x + $width}]]
                dict set slots $y [list $low $high $taken]
                return
            }
        }
    }
    fail "no room in the band for [$inst getName]"
}

set bands [open $build/reports/bands.txt]
set banded {}
while {[gets $bands line] >= 0} {
    lassign $line pair left bottom right top
    set column [string index $pair 0]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [ord::microns_to_dbu $bottom] && [$box yMax] <= [ord::microns_to_dbu $top] &&
            [$box xMin] <= [ord::microns_to_dbu $left] && [$box xMax] >= [ord::microns_to_dbu $right]} {
            lappend rows $row
        }
    }
    set slots [row_slots $rows]
    dict for {y value} $slots {
        lassign $value low high taken
        dict set slots $y [list [expr {max($low, [ord::microns_to_dbu $left])}] [expr {min($high, [ord::microns_to_dbu $right])}] $taken]
    }
    set downward [lsort -integer -decreasing [dict keys $slots]]
    set upward [lsort -integer [dict keys $slots]]
    foreach index [list [string index $pair 1] [string index $pair 3]] order [list $downward $upward] {
        set macro [$block findInst [get_full_name [get_cells -hierarchical *u_capture.u_${column}bank${index}.u_macro]]]
        foreach iterm [$macro getITerms] {
            if {![string match dout0* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal] || [$sink getInst] eq $macro} continue
                set register [$sink getInst]
                if {![string match *read_data_q* [$register getName]]} {
                    fail "[$macro getName]/[[$iterm getMTerm] getName] drives [$register getName], not a read register"
                }
                set box [$iterm getBBox]
                place_in_band $register [expr {([$box xMin] + [$box xMax]) / 2}] $order slots
                lappend banded $register
            }
        }
    }
}
close $bands
puts "placed bands: [llength $banded] read registers"

# global placement
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement {*}$::env(PLACE_OPTIONS) -density $::env(PLACE_DENSITY)

# scan chains
source flow/scan_stitch.tcl

foreach register $banded {
    $register setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max > $build/reports/global_place_slack.txt
report_tns > $build/reports/global_place_tns.txt
save_stage 6_global_place
