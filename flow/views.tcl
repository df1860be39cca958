source flow/common.tcl
source flow/backend.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set final $build/final
set top $::env(DESIGN_TOP)
read_liberty [expr {$corner eq "fast" ? $::env(LIB_FAST) : $::env(LIB_SLOW)}]
foreach sram [expr {$corner eq "fast" ? $::env(SRAM_LIBS_FAST) : $::env(SRAM_LIBS_SLOW)}] {
    read_liberty $sram
}
read_db $final/$top.odb

# parasitics
# The timer sees an extraction only once its SPEF is read back, so the SPEF is written and
# read before the constraints, as sign-off reads them. The other modes read the SPEF that
# the functional session wrote.
set name [expr {$corner eq "fast" ? "ff_n40C_1v95" : "ss_100C_1v60"}]
if {$mode eq "func"} {
    set rules [expr {$corner eq "fast" ? $::env(RCX_RULES_FAST) : $::env(RCX_RULES_SLOW)}]
    extract_parasitics -ext_model_file $rules
    write_spef $final/$top.$name.spef
}
read_spef $final/$top.$name.spef

# The timing views are written from constraints without the input driving cells, which
# would otherwise be counted into every arc of the model.
set ::clock_tree_built 1
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set bare [open $final/views_${mode}_$corner.sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $bare $line
    }
}
close $bare
read_constraints $final/views_${mode}_$corner.sdc
puts [format "views %s %s setup_wns %.3f hold_wns %.3f" $mode $name [worst_slack -max] [worst_slack -min]]

# timing model
# the functional models keep the names without a mode
if {$mode eq "func"} {
    write_timing_model -library_name ${top}_$name $final/$top.$name.lib
} else {
    write_timing_model -library_name ${top}_${mode}_$name $final/$top.$mode.$name.lib
}

# abstract and netlist, once
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $final/$top.lef
    write_verilog -include_pwr_gnd -remove_cells $::env(NETLIST_REMOVED_CELLS) $final/$top.pg.v
}
