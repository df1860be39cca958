source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
load_corners 10_feedback_lanes
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set delay_masters [lmap name $::env(FEEDBACK_DELAY_CELLS) {$db findMaster $name}]
set window $::env(FEEDBACK_WINDOW)
set bit $::env(SLOW_LANE)
set port [$block findBTerm "fb_data_i\[$bit\]"]
if {$port eq "NULL"} {
    fail "no feedback lane fb_data_i\[$bit\]"
}
set register [lindex [registers_ahead $port] 0]
set load [$register findITerm D]

proc pin_to_flop {path} {
    set start [[lindex [$path points] 0] arrival]
    return [expr {([$path data_arrival_time] - $start) * 1e9}]
}

# Worst offset of the lane at a corner with the stated pairing (late data against the early
# clock, early data against the late clock) and with data and clock of the same derate, and the
# gap between the late and the early clock arrival.
proc lane_offsets {corner} {
    set data [get_pins [get_full_name $::load]]
    set late [lindex [find_timing_paths -to $data -path_delay max -corner $corner] 0]
    set early [lindex [find_timing_paths -to $data -path_delay min -corner $corner] 0]
    set clock_early [expr {[$late target_clk_delay] * 1e9}]
    set clock_late [expr {[$early target_clk_delay] * 1e9}]
    set late_data [pin_to_flop $late]
    set early_data [pin_to_flop $early]
    return [list [expr {max(abs($late_data - $clock_early), abs($early_data - $clock_late))}] \
        [expr {max(abs($late_data - $clock_late), abs($early_data - $clock_early))}] \
        [expr {$clock_late - $clock_early}]]
}

# stated offset at ss, worst same-derate offset over both corners
proc measure {} {
    lassign [lane_offsets slow] stated same_slow
    set same_fast [lindex [lane_offsets fast] 1]
    return [list $stated [expr {max($same_slow, $same_fast)}]]
}

# The lane is aimed at ss, where the gap between the late and the early clock arrival is widest.
# Its stated offset must pass the window while the same-derate offset, smaller by about that gap,
# stays inside, so the aim is the middle of that band.
set gap [lindex [lane_offsets slow] 2]
set middle [expr {$window + $gap / 2}]

# Lane sizing marks the flop and its data net dont-touch, and the database refuses a new
# connection to either. Both are cleared for the edit and set again after it.
$register setDoNotTouch 0
[$load getNet] setDoNotTouch 0

# Cells go in front of the flop one at a time: the largest that leaves the stated offset at or
# under the middle, and once none does, the one that lands in the band nearest the middle.
lassign [measure] stated same
set chosen {}
set cells {}
while {$stated <= $window} {
    if {[llength $chosen] == $::env(LANE_MAX_DELAYS)} {
        fail "fb_data_i\[$bit\] stays within the window after [llength $chosen] delay cells"
    }
    set under ""
    set under_offset $stated
    set landing ""
    set landing_distance inf
    foreach master $delay_masters {
        set cell [insert_delay $load $master fb_lane_${bit}_slow_trial]
        lassign [measure] trial_stated trial_same
        remove_delay $cell $load
        if {$trial_same > $window} continue
        if {$trial_stated <= $middle && $trial_stated > $under_offset} {
            set under $master
            set under_offset $trial_stated
        } elseif {$trial_stated > $window && abs($trial_stated - $middle) < $landing_distance} {
            set landing $master
            set landing_distance [expr {abs($trial_stated - $middle)}]
        }
    }
    set best [expr {$under ne "" ? $under : $landing}]
    if {$best eq ""} {
        fail "no delay cell brings fb_data_i\[$bit\] past the window with its same-derate offset inside it"
    }
    lappend cells [insert_delay $load $best fb_lane_${bit}_slow_[llength $chosen]]
    lappend chosen [$best getName]
    lassign [measure] stated same
}

# keep the lane as the flow leaves it
$register setDoNotTouch 1
foreach cell $cells {
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
}
[[[lindex $cells 0] findITerm A] getNet] setDoNotTouch 1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after slowing fb_data_i\[$bit\]: $message"
}

# offsets after legalization
estimate_parasitics -placement
set stated_worst 0
set same_worst 0
foreach corner {slow fast} {
    lassign [lane_offsets $corner] stated same
    puts [format "fb_data_i\[%s\] at %s: stated offset %.3f ns, same-derate offset %.3f ns" $bit $corner $stated $same]
    set stated_worst [expr {max($stated_worst, $stated)}]
    set same_worst [expr {max($same_worst, $same)}]
}
if {$stated_worst <= $window || $same_worst > $window} {
    fail "fb_data_i\[$bit\] left the band after placement"
}
puts "feedback lane fb_data_i\[$bit\] slowed by [join $chosen {, }]"

save_stage feedback_lane_slow
