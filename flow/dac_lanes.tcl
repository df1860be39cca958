source flow/common.tcl
source flow/backend.tcl

# The lanes are sized at the fast corner alone, since a forwarded clock takes a mix of the
# corners' latencies where both are loaded.
set ::clock_tree_built 1
load_corner 8_cts fast
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set output_master [$db findMaster $::env(LANE_OUTPUT_CELL)]
set delay_masters [lmap name $::env(DAC_DELAY_CELLS) {$db findMaster $name}]
set side_master [$db findMaster $::env(LANE_SIDE_CELL)]
set lane_cells {}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_x {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc lane_miss {port} {
    set path [lindex [find_timing_paths -to [get_ports [$port getName]] -path_delay min] 0]
    return [expr {abs([after_clock $path] - $::env(DAC_FAST_TARGET))}]
}

set registers [lmap port [dac_ports] {register_behind $port}]

# dac lanes
# The repeaters that placement put between each register and its pin are replaced by one
# output cell at the pin and delay cells in front of it.
foreach port [dac_ports] register $registers {
    set port_net [$port getNet]
    set stale {}
    set net $port_net
    while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
        lappend stale [$driver getInst]
        set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
    }
    [driver_of $port_net] disconnect
    foreach inst $stale {
        set output [[$inst findITerm [output_pin $inst]] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} break
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }

    # The scan path and any other load of the register move behind a buffer of their own, so
    # the lane sees the same short net in every bit.
    regexp {\[(\d+)\]} [$port getName] -> bit
    set q [[$register findITerm Q] getNet]
    set others [odb::dbNet_create $block dac_lane_${bit}_side_net]
    foreach iterm [$q getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm connect $others
        }
    }
    lassign [center $register] x y
    set side [new_cell $side_master dac_lane_${bit}_side $x $y]
    [$side findITerm A] connect $q
    [$side findITerm X] connect $others

    set output [new_cell $output_master dac_lane_${bit}_out [pin_x $port] [[$block getCoreArea] yMin]]
    lappend lane_cells $output
    [$output findITerm A] connect $q
    [$output findITerm X] connect $port_net

    # Delay cells go in one at a time, taking whichever brings the data time at ff nearest
    # DAC_FAST_TARGET, until none does.
    estimate_parasitics -placement
    set load [$output findITerm A]
    set miss [lane_miss $port]
    set chosen {}
    while {[llength $chosen] < $::env(LANE_MAX_DELAYS)} {
        set best ""
        foreach master $delay_masters {
            set cell [insert_delay $load $master dac_lane_${bit}_trial]
            set trial [lane_miss $port]
            remove_delay $cell $load
            if {$trial < $miss - 0.005} {
                set miss $trial
                set best $master
            }
        }
        if {$best eq ""} break
        lappend lane_cells [insert_delay $load $best dac_lane_${bit}_delay_[llength $chosen]]
        lappend chosen [$best getName]
    }
    dict incr dac_delays [join $chosen +]
}
puts "dac lanes: [dict get $dac_delays]"

# Lane cells and port registers keep their sizes and wires through repair, so that no hold
# repair lengthens one lane against the others.
foreach inst [concat $lane_cells $registers] {
    $inst setDoNotTouch 1
}
foreach inst $lane_cells {
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
foreach register $registers {
    [[$register findITerm Q] getNet] setDoNotTouch 1
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the DAC lanes: $message"
}

estimate_parasitics -placement
report_checks -path_delay min -to [get_ports {dac_data_o[*]}] -format end > $build/reports/dac_lanes_fast.txt

save_stage 9_dac_lanes
