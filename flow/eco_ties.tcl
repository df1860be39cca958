source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
load_corners $::env(ECO_FROM)
router_settings
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster $::env(TIE_CELL)]

# Logic value of a net that a tie cell drives through repeaters, or "" for any other net.
proc tie_value {net} {
    set inverted 0
    while {[set driver [driver_of $net]] ne ""} {
        set source [$driver getInst]
        if {[string match *__conb_* [[$source getMaster] getName]]} {
            return [expr {([$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "HI") ^ $inverted}]
        }
        if {![is_repeater $source]} {
            return ""
        }
        if {[regexp {inv} [[$source getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex [input_iterms $source] 0] getNet]
    }
    return ""
}

# macro inputs on shared constant nets
# Synthesis gives one tie cell to many constant pins, and repair strings repeaters from it
# across the die. At the end of such a chain sign-off's timer put the port 1 address pins of
# one SRAM over the 0.75 ns slew limit at ss, where the router's timer saw 0.1 ns. The
# macro's constant pins on such a chain get a tie cell of their own where the last net is
# longer than TIE_MIN_WIRE. A tie output has no diffusion, so a tie away from its pins breaks
# sign-off's antenna rule, as one did for pins on two edges of a macro, and shorter nets
# keep their repeaters.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
set touched {}
set added {}
foreach macro [macros] {
    set groups {}
    foreach iterm [input_iterms $macro] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} continue
        if {![is_repeater [$driver getInst]]} continue
        if {[$net getWire] eq "NULL" || [[$net getWire] getLength] < $::env(TIE_MIN_WIRE) * 1000} continue
        set value [tie_value $net]
        if {$value eq ""} continue
        dict lappend groups $value $iterm
    }
    dict for {value iterms} $groups {
        set name "[$macro getName]_tie_$value"
        set cell [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm [expr {$value ? "HI" : "LO"}]] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            set old [$iterm getNet]
            if {[$old getWire] ne "NULL"} {
                odb::dbWire_destroy [$old getWire]
            }
            dict set touched [$old getName] 1
            $iterm disconnect
            $iterm connect $net
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $cell setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $cell setPlacementStatus PLACED
        dict set touched [$net getName] 1
        lappend added $cell
        puts [format "tie %s: %d pins of %s at %d" $name [llength $iterms] [$macro getName] $value]
    }
}
global_connect

# Legal cells stay on their sites, so only the new ties move.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the ties: $message"
}
global_route -end_incremental
puts "ties: [llength $added] cells added, [dict size $touched] nets rerouted"

detailed_route -output_drc $build/reports/ties_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}$::env(ANTENNA_OPTIONS)
detailed_route -output_drc $build/reports/ties_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Extraction drops the router's patches, so the stage is saved first.
set to $::env(ECO_TO)
save_stage $to
foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $build/reports/${to}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/${to}_$corner.spef
}
timing_summary $to {slow fast}
