source flow/common.tcl
source flow/backend.tcl

# released layout
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints $::env(FUNC_SDC)
read_wire_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [$block getInsts]]

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name in the released layout"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        fail "no net $name in the released layout"
    }
    return $net
}

# net of a plan's pin: a new net, a net of the layout, a port's net or a register's output
proc plan_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
                dict set ::new_nets [lindex $args 0] 1
            }
            return $net
        }
        net {
            return [find_net [lindex $args 0]]
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                fail "no net at port [lindex $args 0]"
            }
            return [$bterm getNet]
        }
        pin {
            lassign $args name pin
            set iterm [[find_instance $name] findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "[lindex $args 0]_$pin"]
            }
            return [$iterm getNet]
        }
    }
    fail "unknown kind $kind in the plan"
}

# fill goes now and comes back around the new cells in the final stage
set fill_file [open $build/eco_fill.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $fill_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
close $fill_file
remove_fillers
set released [open $build/eco_released.txt w]
foreach inst [$block getInsts] {
    puts $released [$inst getName]
}
close $released
set fill_count [expr {$start_cells - [llength [$block getInsts]]}]

# the patch
source $::env(ECO_PLAN)
set new_nets {}
set changed {}
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[$block findInst $name] ne "NULL"} {
        fail "instance $name is in the released layout already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    foreach pin $pins {
        set net [plan_net {*}[lrange $pin 1 end]]
        [$inst findITerm [lindex $pin 0]] connect $net
    }
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin
    set iterm [[find_instance $name] findITerm [lindex $pin 0]]
    set old [$iterm getNet]
    $iterm disconnect
    set net [plan_net {*}[lrange $pin 1 end]]
    $iterm connect $net
    dict set changed [$old getName] 1
    dict set changed [$net getName] 1
}

# gates that only the old logic used
set removed_nets {}
foreach name $eco_removed {
    set inst [find_instance $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [$other isInputSignal]} {
                    fail "$name still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                fail "$name still drives a port"
            }
        }
        dict set changed [$net getName] 1
    }
    odb::dbInst_destroy $inst
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets $name
        dict unset changed $name
        odb::dbNet_destroy $net
    }
}

# further edits (ECO_EDITS), which may resize cells and add buffers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach edit $::env(ECO_EDITS) {
    source $edit
}
set block [ord::get_db_block]
set edit_cells {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst in $new_cells} continue
    if {![dict exists $masters $name]} {
        lappend edit_cells $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
foreach inst [concat $edit_cells $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
set stream [open $build/eco_resized.txt w]
foreach inst $resized {
    puts $stream [$inst getName]
}
close $stream

# The new cells start at the middle of the pins that they join and are legalised with every
# other cell locked, so that no cell of the released layout moves. Cells that the edits add
# keep the place that the edit gave them until they are legalised.
set statuses {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || $inst in $edit_cells} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set waiting $new_cells
set located {}
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            # an input looks to its driver, an output to its loads
            set others [expr {[$iterm isOutputSignal] ? [$net getITerms] : [list [driver_of $net]]}]
            foreach other $others {
                if {$other eq ""} continue
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ($neighbour in $new_cells && $neighbour ni $located)} continue
                lassign [center $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
        lappend located $inst
    }
    if {[llength $still] == [llength $waiting]} {
        fail "new cells [lmap inst $still {$inst getName}] have no placed neighbour"
    }
    set waiting $still
}
# A net of the released layout that a new gate reads may have been split by buffers and
# inverter pairs. Each
# new input takes the copy of its signal with a pin nearest to the gate, and each new gate
# moves to the median of the nearest pins of its nets, a few rounds over, so that one far
# signal does not draw it away from the rest.
proc buffered_copies {net} {
    set found [list $net]
    set queue [list [list $net 0]]
    set seen [list $net]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {__(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} continue
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$output eq "NULL" || $output in $seen} continue
            lappend seen $output
            set polarity [expr {$kind eq "inv" ? !$inverted : $inverted}]
            lappend queue [list $output $polarity]
            if {!$polarity} {
                lappend found $output
            }
        }
    }
    return $found
}
proc nearest_pin {net inst x y} {
    set best {}
    set best_distance inf
    foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [center [$other getInst]] a b
        set distance [expr {abs($a - $x) + abs($b - $y)}]
        if {$distance < $best_distance} {
            set best [list $a $b]
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set copies {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] || [dict exists $new_nets [$net getName]]} continue
        dict set copies $iterm [buffered_copies $net]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        lassign [center $inst] x y
        foreach iterm [$inst getITerms] {
            if {![dict exists $copies $iterm]} continue
            set best [$iterm getNet]
            set best_distance inf
            foreach copy [dict get $copies $iterm] {
                set distance [lindex [nearest_pin $copy $inst $x $y] 1]
                if {$distance < $best_distance} {
                    set best $copy
                    set best_distance $distance
                }
            }
            if {$best ne [$iterm getNet]} {
                $iterm connect $best
            }
        }
    }
    foreach inst $new_cells {
        lassign [center $inst] x y
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set point [lindex [nearest_pin $net $inst $x $y] 0]
            if {[llength $point]} {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        $inst setLocation [median $xs] [median $ys]
    }
}

# The new gates take the drive of the new synthesis, sized up where their estimated output
# slew at ss passes the target, since the wires to the released nets can be long.
estimate_parasitics -placement
foreach inst $new_cells {
    set output [output_pin $inst]
    while {[get_property [get_pins [$inst getName]/$output] slew_max] > $::env(ECO_SLEW_TARGET)} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} break
        set larger ""
        foreach step {2 4 8} {
            set candidate [$db findMaster $stem[expr {$drive * $step}]]
            if {$candidate ne "NULL"} {
                set larger $candidate
                break
            }
        }
        if {$larger eq ""} {
            fail "[$inst getName] ($master) stays over the slew target and has no larger drive"
        }
        $inst swapMaster $larger
        estimate_parasitics -placement
    }
}

# The wires of release 1.0 stay where they are, so a new cell may not sit under a met1 wire
# or via of another net, which would shut in its pins. Such places near the new cells are
# blocked while they are legalised.
set reach 60000
set windows {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set blockages {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {li1 met1}} continue
        } elseif {[[$shape getTechLayer] getName] ne "met1"} {
            continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        foreach window $windows {
            lassign $window a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
                break
            }
        }
    }
}
puts "eco: [llength $blockages] met1 shapes of other nets blocked near the new cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the patch: $message"
}
global_connect

# wires of the edited nets go
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set record [open $build/reports/eco_patch.txt w]
puts $record "cells added [llength $new_cells]"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $record [format "  %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $record "cells added by edits [llength $edit_cells]"
foreach inst $edit_cells {
    lassign [$inst getLocation] x y
    puts $record [format "  %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $record "cells resized [llength $resized]"
foreach inst $resized {
    puts $record "  [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}
puts $record "cells removed [llength $eco_removed]"
foreach name $eco_removed {
    puts $record "  $name"
}
puts $record "fill cells taken out $fill_count"
puts $record "nets removed [llength $removed_nets]"
foreach name [lsort $removed_nets] {
    puts $record "  $name"
}
puts $record "nets to route [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
    puts $record "  $name"
}
close $record
set stream [open $build/eco_nets.txt w]
puts $stream [lsort [dict keys $changed]]
close $stream
save_stage 1_patched

