source flow/common.tcl
source flow/backend.tcl
load_stage 7_placed

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu $::env(ROW_HEIGHT)]

# port registers at their pins
# Each register sits in the rows along the south edge right above its own pin. Neighbours
# take turns over a few rows, since a scan flop is wider than the pin pitch.
proc place_at_pin {inst port index} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[$::core yMin] + ($index % $::env(PORT_REGISTER_ROWS)) * $::row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set lanes 0
foreach port [dac_ports] {
    place_at_pin [register_behind $port] $port $lanes
    incr lanes
}
foreach port [feedback_ports] {
    foreach register [registers_ahead $port] {
        place_at_pin $register $port $lanes
    }
    incr lanes
}
puts "port registers: $lanes lanes at their pins"

# forwarded clock off the core root
# dac_clk_o leaves the core tree while the tree is built, so the builder never takes the
# port for a sink, and returns below on the leaf of the DAC registers.
set forwarded [$block findNet dac_clk_o]
set root [odb::dbNet_create $block core_clk_root]
foreach iterm [$forwarded getITerms] {
    $iterm connect $root
}

# clock muxes
# Each mux is the root of its tree, so it gets the strongest mux cell, and it stands at the
# centre of its loads or, with CLOCK_MUX_PLACE = port, beside its functional clock pin.
foreach mux [clock_muxes] {
    $mux swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
    $mux setDoNotTouch 1
    if {$::env(CLOCK_MUX_PLACE) eq "port"} {
        set bterm [lindex [[[$mux findITerm A0] getNet] getBTerms] 0]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [[$mux getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [[$mux getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
        continue
    }
    set net [[$mux findITerm X] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    $mux setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $mux setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# trees
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_EXTRA)
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the tree: $message"
}
foreach mux [clock_muxes] {
    $mux setDoNotTouch 0
}

# Port budgets count from the mean arrival at the registers, which exists only once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# dac leaf
# Every DAC register goes onto the leaf that clocks most of them, and dac_clk_o is driven
# from that leaf through a cell of the same kind as the lane outputs.
set registers [lmap port [dac_ports] {register_behind $port}]
set leaves {}
foreach register $registers {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
}
set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
foreach register $registers {
    [$register findITerm CLK] connect $leaf
}
set port [$block findBTerm dac_clk_o]
set box [[lindex [$port getBPins] 0] getBBox]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANE_OUTPUT_CELL)] dac_clk_driver]
$driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
$driver setPlacementStatus PLACED
[$driver findITerm A] connect $leaf
[$driver findITerm X] connect [$port getNet]

# The forwarded edge must leave within the core_clk insertion budget, one cell after the
# leaf, while the DAC registers must stay near the mean arrival of the tree. The leaf is
# hung from a higher net of the same polarity, with a pad cell where that helps, so that
# the registers arrive as early as they may, DAC_LEAF_ADVANCE ahead of the mean at ss.
# The pad stands at the driver of the higher net and drives the long wire itself, and a
# choice that makes any other sink later or the leaf's edge slower is refused, because the
# wire to the south edge would otherwise slow a whole quarter of the tree.
set sum 0.0
set sinks [clock_sinks core_clk]
foreach pin $sinks {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set target [expr {$sum / [llength $sinks] - $::env(DAC_LEAF_ADVANCE)}]
set probe [get_pins [get_full_name [[lindex $registers 0] findITerm CLK]]]
set leaf_driver [[driver_of $leaf] getInst]
$leaf_driver swapMaster [[ord::get_db] findMaster $::env(DAC_LEAF_CELL)]
set leaf_input [lindex [input_iterms $leaf_driver] 0]

set register_pins [lmap register $registers {get_full_name [$register findITerm CLK]}]
set others {}
foreach pin $sinks {
    if {[get_full_name $pin] ni $register_pins} {
        lappend others $pin
    }
}
proc latest_other {} {
    set latest 0.0
    foreach pin $::others {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

set ancestors {}
set net [$leaf_input getNet]
set inversions 0
while {[set upper [driver_of $net]] ne "" && [is_repeater [$upper getInst]]} {
    if {[regexp {inv} [[[$upper getInst] getMaster] getName]]} {
        incr inversions
    }
    set net [[lindex [input_iterms [$upper getInst]] 0] getNet]
    if {$inversions % 2 == 0} {
        lappend ancestors $net
    }
}

proc hang_leaf {net pad} {
    if {$pad eq ""} {
        $::leaf_input connect $net
        return ""
    }
    lassign [center [[driver_of $net] getInst]] x y
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $pad] dac_leaf_pad]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set inner [odb::dbNet_create [ord::get_db_block] dac_leaf_pad_net]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $inner
    $::leaf_input connect $inner
    return $cell
}

# The edge at the leaf's input is held to the tree's slew as well, since timing repair
# would otherwise buffer the long wire to the south edge and make the leaf late.
set original [$leaf_input getNet]
set latest_allowed [expr {[latest_other] + 0.01}]
set leaf_pin [get_pins [get_full_name $leaf_input]]
set best [list [get_property $probe arrival_max_rise] $original ""]
foreach net $ancestors {
    foreach pad [concat {{}} $::env(DAC_LEAF_PADS)] {
        set cell [hang_leaf $net $pad]
        estimate_parasitics -placement
        set arrival [get_property $probe arrival_max_rise]
        set leaf_slew [expr {max([get_property $leaf_pin slew_max_rise], [get_property $leaf_pin slew_max_fall])}]
        puts [format "dac leaf trial: %s%s, arrival %.3f ns, slew at the leaf %.3f ns, latest other sink %.3f ns" \
            [$net getName] [expr {$pad eq "" ? "" : " through $pad"}] $arrival $leaf_slew [latest_other]]
        if {$arrival >= $target && $arrival < [lindex $best 0] && $leaf_slew <= $::env(DAC_LEAF_MAX_SLEW)
            && [get_property $probe slew_max_rise] <= $::env(CTS_MAX_SLEW) && [latest_other] <= $latest_allowed} {
            set best [list $arrival $net $pad]
        }
        $leaf_input connect $original
        if {$cell ne ""} {
            set inner [[$cell findITerm X] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $inner
        }
    }
}
set pad [hang_leaf [lindex $best 1] [lindex $best 2]]
estimate_parasitics -placement
foreach inst [concat $driver $leaf_driver $pad] {
    $inst setDoNotTouch 1
}
[$port getNet] setDoNotTouch 1
puts [format "dac leaf: %d registers on %s from %s%s, arrival %.3f ns against a target of %.3f" \
    [llength $registers] [$leaf getName] [[lindex $best 1] getName] \
    [expr {$pad eq "" ? "" : " through [[$pad getMaster] getName]"}] [get_property $probe arrival_max_rise] $target]

# scan clock distribution
# scan_clk runs from its pin on the east edge to the three clock muxes. Placement left data
# repeaters on it, which are replaced by chains of clock buffers under the tree's
# non-default rule: a trunk west to the fb_clk_i mux, and from there one chain to the
# apb_clk mux and one to the core_clk mux.
proc strip_repeaters {net} {
    set sinks {}
    set stale {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inversions
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend stale $inst
                set odd [regexp {inv} [[$inst getMaster] getName]]
                lappend queue [list [[$inst findITerm [output_pin $inst]] getNet] [expr {$inversions + $odd}]]
            } elseif {$inversions % 2} {
                fail "[$inst getName] sees [$net getName] inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm connect $net
    }
    foreach inst $stale {
        set output [[$inst findITerm [output_pin $inst]] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return $sinks
}

proc clock_chain {net from to name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [ord::microns_to_dbu $::env(SCAN_CLOCK_SPACING)]
    set run_x [expr {abs($x1 - $x0)}]
    set length [expr {$run_x + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set master [[ord::get_db] findMaster $::env(SCAN_CLOCK_CELL)]
    for {set index 0} {$index < $count} {incr index} {
        set distance [expr {$index * $step}]
        if {$distance <= $run_x} {
            set x [expr {$x0 + ($x1 >= $x0 ? $distance : -$distance)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? $distance - $run_x : $run_x - $distance)}]
        }
        set cell [odb::dbInst_create [ord::get_db_block] $master ${name}_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create [ord::get_db_block] ${name}_net_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        lappend ::scan_clock_cells $cell
        lappend ::scan_clock_nets $output
        set net $output
    }
    return $net
}

set scan_port [$block findBTerm scan_clk]
set scan_clock_cells {}
set scan_clock_nets {}
set mux_pins {}
foreach iterm [strip_repeaters [$scan_port getNet]] {
    if {![string match *_clk_mux* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] ne "A1"} {
        fail "scan_clk reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a clock mux"
    }
    regexp {u_(\w+)_clk_mux} [[$iterm getInst] getName] -> tree
    dict lappend mux_pins $tree $iterm
}
proc pin_point {iterm} {
    return [center [$iterm getInst]]
}
set box [[lindex [$scan_port getBPins] 0] getBBox]
set port_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set fb_point [pin_point [lindex [dict get $mux_pins fb] 0]]
set trunk [clock_chain [$scan_port getNet] $port_point $fb_point scan_clk_trunk]
foreach iterm [dict get $mux_pins fb] {
    $iterm connect $trunk
}
foreach tree {apb core} {
    set end [clock_chain $trunk $fb_point [pin_point [lindex [dict get $mux_pins $tree] 0]] scan_clk_$tree]
    foreach iterm [dict get $mux_pins $tree] {
        $iterm connect $end
    }
}
set clock_rule [[[[lindex [clock_muxes] 0] findITerm X] getNet] getNonDefaultRule]
foreach net [concat [list [$scan_port getNet]] $scan_clock_nets] {
    $net setSigType CLOCK
    if {$clock_rule ne "NULL"} {
        $net setNonDefaultRule $clock_rule
    }
}
puts "scan clock: [llength $scan_clock_cells] clock buffers from the pin to the muxes"

# scan clock balance
# In shift mode scan_clk enters all three trees at their muxes. The smaller trees get delay
# cells on their own scan_clk branch, so that their registers are clocked with those of the
# core tree and the shift paths between trees keep their hold. fb_clk_i and apb_clk do not
# pass these cells.
proc tree_latency {tree clock} {
    set mux [[ord::get_db_block] findInst u_${tree}_clk_mux.u_cell]
    set start [get_property [get_pins [get_full_name [$mux findITerm X]]] arrival_max_rise]
    set sinks [clock_sinks $clock]
    set sum 0.0
    foreach pin $sinks {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sinks] - $start}]
}

proc scan_arrival {tree} {
    return [get_property [get_pins u_${tree}_clk_mux.u_cell/A1] arrival_max_rise]
}

set scan_cells {}
set scan_masters [lmap name $::env(SCAN_BALANCE_CELLS) {[ord::get_db] findMaster $name}]
set core_edge [expr {[scan_arrival core] + [tree_latency core core_clk]}]
foreach {tree clock} {fb fb_clk_i apb apb_clk} {
    set target [expr {$core_edge - [tree_latency $tree $clock]}]
    set muxes {}
    foreach inst [$block getInsts] {
        if {[string match *u_${tree}_clk_mux* [$inst getName]] && [string match *__mux2_* [[$inst getMaster] getName]]} {
            lappend muxes $inst
        }
    }
    set scan_net [[[lindex $muxes 0] findITerm A1] getNet]
    set branch [odb::dbNet_create $block ${tree}_scan_clk]
    foreach mux $muxes {
        [$mux findITerm A1] connect $branch
    }
    lassign [center [lindex $muxes 0]] x y
    set head [odb::dbInst_create $block [lindex $scan_masters end] ${tree}_scan_clk_head]
    $head setLocation $x $y
    $head setPlacementStatus PLACED
    [$head findITerm A] connect $scan_net
    [$head findITerm X] connect $branch
    lappend scan_cells $head
    estimate_parasitics -placement

    set load [$head findITerm A]
    set miss [expr {abs([scan_arrival $tree] - $target)}]
    set count 0
    while {$count < $::env(SCAN_BALANCE_MAX_CELLS)} {
        set best ""
        foreach master $scan_masters {
            set cell [insert_delay $load $master ${tree}_scan_clk_trial]
            set trial [expr {abs([scan_arrival $tree] - $target)}]
            remove_delay $cell $load
            if {$trial < $miss - 0.005} {
                set miss $trial
                set best $master
            }
        }
        if {$best eq ""} break
        lappend scan_cells [insert_delay $load $best ${tree}_scan_clk_delay_$count]
        incr count
    }
    puts [format "scan clock balance: %s tree %d cells, scan_clk at its mux %.3f ns against %.3f" \
        $tree $count [scan_arrival $tree] $target]
}
foreach inst [concat $scan_cells $scan_clock_cells] {
    $inst setDoNotTouch 1
}
foreach net $scan_clock_nets {
    $net setDoNotTouch 1
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_latency > $build/reports/cts_latency.txt
report_clock_skew > $build/reports/cts_skew.txt
timing_summary 8_cts slow

save_stage 8_cts
