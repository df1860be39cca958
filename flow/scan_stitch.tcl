set chain_count $::env(SCAN_CHAINS)
set stripe [ord::microns_to_dbu 40]

# each clock net is traced back through buffers, inverters and clock gates to the clock mux
# at the root of its tree.
proc clock_root {net} {
    global roots
    set name [$net getName]
    if {[info exists roots($name)]} {
        return $roots($name)
    }
    set root "port"
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_(\w+)_clk_mux\.} [$inst getName] -> tree]} {
            set root $tree
        } elseif {[regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} $master -> kind]} {
            set input [expr {$kind in {sdlclkp dlclkp} ? "CLK" : "A"}]
            set root [clock_root [[$inst findITerm $input] getNet]]
        } else {
            set root "unknown $master"
        }
    }
    set roots($name) $root
    return $root
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by tree
set flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[string match unknown* $root] || $root eq "port"} {
        fail "scan: the clock of [$inst getName] comes from $root, not a clock mux"
    }
    lassign [location $inst] x y
    set band [expr {$y / $stripe}]
    set key [expr {$band % 2 ? -$x : $x}]
    # falling-edge flops lead their tree, so that each bit still moves once a cycle
    set edge [expr {[string match *sdfrtn* [[$inst getMaster] getName]] ? 0 : 1}]
    dict lappend flops $root [list $edge $band $key $inst]
}

# order
# The flops of each tree follow a serpentine of 40 um stripes, the largest tree first, and the
# whole order is cut into chains of equal length. Every scan input then leads into core_clk
# flops, which time it against its own clock in the functional mode, while the smaller trees
# end the last chain, whose output the test_mode gate holds.
set order {}
set trees [lsort -command {apply {{a b} {expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}}}} [dict keys $flops]]
foreach tree $trees {
    foreach entry [lsort -integer -index 2 [lsort -integer -index 1 [lsort -integer -index 0 [dict get $flops $tree]]]] {
        lappend order [list $tree [lindex $entry 3]]
    }
}
set total [llength $order]
puts "scan: $total flops in trees [join [lmap tree $trees {format "%s %d" $tree [llength [dict get $flops $tree]]}] {, }]"

# The first stage of a synchronizer must feed its second stage alone. A chain therefore
# never ends on one, where its output reaches a port, nor leaves its tree after one, where
# it would feed a lockup latch.
proc first_stage {inst} {
    if {![regexp {^(.*)\.sync1_q} [$inst getName] -> prefix]} {
        return 0
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        return 0
    }
    foreach sink [$q getITerms] {
        if {[[$sink getMTerm] getName] eq "D" && [string match $prefix.* [[$sink getInst] getName]]} {
            return 1
        }
    }
    return 0
}

for {set index 1} {$index < $total} {incr index} {
    lassign [lindex $order $index] tree inst
    set next_tree [expr {$index + 1 < $total ? [lindex $order $index+1 0] : ""}]
    if {$next_tree ne $tree && [first_stage $inst] && [lindex $order $index-1 0] eq $tree} {
        set order [lreplace $order $index-1 $index [lindex $order $index] [lindex $order $index-1]]
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lassign [location $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set length [expr {($total + $chain_count - 1) / $chain_count}]
set report [open $build/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $members]} {
        fail "scan: chain $chain is empty"
    }
    set last [lindex $members end 1]
    if {[first_stage $last]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    set previous_tree ""
    set previous_inst ""
    set trees_seen {}
    foreach member $members {
        lassign $member tree inst
        # where a chain passes to another tree, a lockup latch on the launching clock holds the bit for half a cycle
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [new_cell $::env(SCAN_LOCKUP_CELL) "scan_lockup_$chain\_$lockups" $previous_inst]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous [output_net $latch Q]
            incr lockups
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        set previous_tree $tree
        set previous_inst $inst
        if {$tree ni $trees_seen} {
            lappend trees_seen $tree
        }
    }

    # The scan output is driven through an AND gate with test_mode, so that it stays low
    # outside test as in the RTL, where the last flop of a chain may hold an unknown value.
    # Whatever drove the port before goes, and the tie that held it low once unused.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            if {[string match *__buf_* [[$old getMaster] getName]]} {
                odb::dbInst_destroy $old
            }
        }
    }
    set gate [new_cell $::env(SCAN_OUT_CELL) "scan_out_gate_$chain" $previous_inst]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm X] connect $port_net
    puts $report "chain $chain length [llength $members] trees [join $trees_seen ,] last [[lindex $members end 1] getName]"
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
puts "scan: $chain_count chains of up to $length flops, $lockups lockup latches"

# scan enable tree
# scan_en reaches every scan flop and clock gate. its sinks are gathered in squares of
# 150 um, each square gets a buffer, and the buffers are fed in groups of twelve from a
# second level below the port.
set enable_net [[$block findBTerm scan_en] getNet]
set square [ord::microns_to_dbu 150]
set clusters {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL"} continue
    lassign [location $inst] x y
    dict lappend clusters "[expr {$x / $square}] [expr {$y / $square}]" $iterm
}
proc drive_group {sinks name} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [location [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)] $name]
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    foreach iterm $sinks {
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    return [$buffer findITerm A]
}
set leaves {}
set index 0
dict for {cell sinks} $clusters {
    lappend leaves [drive_group $sinks "scan_en_leaf_$index"]
    incr index
}
set trunks {}
set leaves [lsort -command {apply {{a b} {expr {[lindex [location [$a getInst]] 0] - [lindex [location [$b getInst]] 0]}}}} $leaves]
for {set start 0} {$start < [llength $leaves]} {incr start 12} {
    lappend trunks [drive_group [lrange $leaves $start [expr {$start + 11}]] "scan_en_trunk_[expr {$start / 12}]"]
}
foreach iterm $trunks {
    $iterm connect $enable_net
}

# buffers that placement put on scan_en before the tree, now without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match *__buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        set removed 1
    }
}
puts "scan: scan_en tree of [llength $leaves] leaf and [llength $trunks] trunk buffers"
