source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
read_libraries
read_physical
read_def $build/2_routed.def
# a DEF carries no rules of global connection, so they are given again as the grid stage gives them
add_global_connection -net $::env(POWER_NET) -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^(VGND|VNB|vssd1)$} -ground
read_constraints $::env(FUNC_SDC)
read_wire_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# The released fill comes back wherever no new cell stands, and the rest is filled anew.
set released {}
set stream [open $build/eco_released.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set released $name 1
}
close $stream
proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}
set resized {}
set stream [open $build/eco_resized.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set resized $name 1
}
close $stream
set new_boxes {}
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $resized [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![dict exists $released [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend new_cells "[$inst getName] [[$inst getMaster] getName]"
    }
}
set restored 0
set dropped 0
set stream [open $build/eco_fill.txt]
foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line name master x y orient
    set cell [$db findMaster $master]
    set box [list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
    if {[overlaps $box $new_boxes]} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $stream
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after fill: $message"
}
set added 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        incr added
    }
}
puts "eco fill: $restored released fill cells kept, $dropped under new cells, $added new"

# final checks
set markers [router_markers $build/reports/final_drc.rpt]
set antennas [check_antennas -report_file $build/reports/final_antenna.rpt]
source $::env(ROUTER_CHECKS)
set opens [wiring_faults]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set checks [open $build/reports/final_checks.txt w]
puts $checks "cells new to the released layout [llength $new_cells]"
foreach cell $new_cells {
    puts $checks "  $cell"
}
puts $checks "released fill kept $restored"
puts $checks "released fill under new cells $dropped"
puts $checks "new fill $added"
puts $checks "router markers $markers"
puts $checks "antenna violations $antennas"
puts $checks "wiring faults $opens"
puts $checks "unplaced instances $unplaced"
close $checks

# final views
set final $build/final
file mkdir $final
write_db $final/$::env(DESIGN_TOP).odb
write_def $final/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(NETLIST_REMOVED_CELLS) $final/$::env(DESIGN_TOP).v

if {$markers || $antennas || $opens || $unplaced} {
    fail "final checks: $markers router markers, $antennas antenna violations, $opens wiring faults, $unplaced unplaced instances"
}
