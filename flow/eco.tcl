source flow/common.tcl
source flow/backend.tcl

# The ECO runs once a mode: the functional constraints repair setup and hold, the shift
# constraints the hold of the paths between trees, which scan_clk drives all at once.
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_corners $from [expr {$::env(ECO_MODE) eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
router_settings
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# extracted wires at each corner, from the stage before
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/${from}_$corner.spef
}
set mode_sdc [expr {$::env(ECO_MODE) eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
reread_constraints $mode_sdc
timing_summary ${to}_before {slow fast}

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# repair
# Legalization leaves legal cells on their sites, so only new and resized cells move.
set before [cell_state]
global_route -start_incremental
# Antenna diodes and the extracted wires leave slews over the limit that estimates did not
# show, and hold cells drive weakly, so slew and load are repaired before and after the hold
# repair of each round, with scan_en and test_mode free as in the first repair.
proc repair_limits {} {
    unset_case_analysis [get_ports [expr {$::env(ECO_MODE) eq "func" ? {scan_en test_mode} : {test_mode}}]]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    reread_constraints $::mode_sdc
}
repair_limits
if {$::env(ECO_MODE) eq "func"} {
    repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_limits
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The wires of every net at a new, resized or moved cell are removed, so the router draws
# them afresh.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set touched [$net getName] 1
        }
    }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted"

detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}$::env(ANTENNA_OPTIONS)
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Extraction drops the router's patches, so the stage is saved first.
save_stage $to
foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $build/reports/${to}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/${to}_$corner.spef
}
timing_summary $to {slow fast}
