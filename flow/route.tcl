source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
load_corners 12_shift_hold
router_settings
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints
report_worst_slack -max > $build/reports/global_route_slack.txt
report_worst_slack -min >> $build/reports/global_route_slack.txt

# timing on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after repair on the global routes: $message"
}

# antennas, then slew and load
# The repair uses diodes alone, since its repeaters and load gates would also land on clock
# nets. The diodes load their nets, so slew and load are repaired once after it.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}$::env(ANTENNA_OPTIONS)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after antenna and slew repair: $message"
}
estimate_parasitics -global_routing
timing_summary 13_global_route {slow fast}

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1
set markers [router_markers $build/reports/route_drc_check.rpt]
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
puts "detailed route: $markers markers, $antennas antenna violations"

save_stage 13_routed

# Extraction drops the router's patches, so it follows the save. The ECO reads these files.
foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $build/reports/13_routed_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/13_routed_$corner.spef
}
timing_summary 13_routed {slow fast}
