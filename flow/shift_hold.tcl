source flow/common.tcl
source flow/backend.tcl

# hold in shift mode
# scan_clk drives all three trees in this mode, so paths between trees are timed that
# the functional mode leaves to the crossing bounds.
set ::clock_tree_built 1
load_corners 11_repaired $::env(SHIFT_SDC)
router_settings
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
reread_constraints $::env(SHIFT_SDC)
timing_summary 12_shift_before {slow fast}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after shift hold repair: $message"
}
estimate_parasitics -placement
timing_summary 12_shift_hold {slow fast}

save_stage 12_shift_hold
