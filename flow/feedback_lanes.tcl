source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
load_corners 9_dac_lanes
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set delay_masters [lmap name $::env(FEEDBACK_DELAY_CELLS) {$db findMaster $name}]
set lane_cells {}

# Pin-to-flop delay less the fb_clk_i arrival at the capture flop. Data and clock start at
# different pins and share no path, so the worst case under OCV holds the late data against the
# early clock (the capture clock of the setup check) and the early data against the late clock
# (the capture clock of the hold check).
proc pin_to_flop {path} {
    set start [[lindex [$path points] 0] arrival]
    return [expr {([$path data_arrival_time] - $start) * 1e9}]
}
proc lane_error {register} {
    set data [get_pins [get_full_name [$register findITerm D]]]
    set worst 0
    foreach corner {slow fast} {
        set late [lindex [find_timing_paths -to $data -path_delay max -corner $corner] 0]
        set early [lindex [find_timing_paths -to $data -path_delay min -corner $corner] 0]
        set late_offset [expr {[pin_to_flop $late] - [$late target_clk_delay] * 1e9}]
        set early_offset [expr {[pin_to_flop $early] - [$early target_clk_delay] * 1e9}]
        set worst [expr {max($worst, abs($late_offset), abs($early_offset))}]
    }
    return $worst
}

# feedback lanes
# Delay cells go between each pin and its capture flop, one at a time, taking whichever cell
# brings the worst offset over both corners down most, until none does.
set registers {}
foreach port [feedback_ports] {
    regexp {\[(\d+)\]} [$port getName] -> bit
    foreach register [registers_ahead $port] {
        lappend registers $register
        set load [$register findITerm D]
        set error [lane_error $register]
        set chosen {}
        while {[llength $chosen] < $::env(LANE_MAX_DELAYS)} {
            set best ""
            foreach master $delay_masters {
                set cell [insert_delay $load $master fb_lane_${bit}_trial]
                set trial [lane_error $register]
                remove_delay $cell $load
                if {$trial < $error - 0.005} {
                    set error $trial
                    set best $master
                }
            }
            if {$best eq ""} break
            lappend lane_cells [insert_delay $load $best fb_lane_${bit}_delay_[llength $chosen]]
            lappend chosen [$best getName]
        }
        if {$error > $::env(FEEDBACK_WINDOW)} {
            fail "[$port getName] stays [format %.3f $error] ns off the fb_clk_i insertion"
        }
        puts [format "feedback lane %s: %s, worst offset %.3f ns" [$port getName] [join $chosen {, }] $error]
    }
}

# Each lane keeps its cells and wires from the pin to the flop, so that no later hold repair
# lengthens one lane against the others.
foreach inst [concat $lane_cells $registers] {
    $inst setDoNotTouch 1
}
foreach register $registers {
    set net [[$register findITerm D] getNet]
    while {1} {
        $net setDoNotTouch 1
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} break
        [$driver getInst] setDoNotTouch 1
        set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the feedback lanes: $message"
}

save_stage 10_feedback_lanes
