set run $::env(RANGE_RUN)
set corner $::env(RANGE_CORNER)
set out $::env(RANGE_OUT)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(RANGE_SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $run/layout/final.v
link_design dpd_top
read_spef $run/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc $::env(RANGE_SDC)

set stream [open $out w]
puts $stream "instance\tmacro\tpin\tslew_rise_ns\tslew_fall_ns\tload_pf"
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set macro [get_property $inst ref_name]
    set name [get_full_name $inst]

    # clock and input slews
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {![regexp {^(clk0|csb0|web0|addr0|din0|wmask0)} $port]} continue
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        puts $stream "$name\t$macro\t$port\t$rise\t$fall\t"
    }

    # output loads, pins and wires
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set port [get_property $pin lib_pin_name]
        if {![string match dout0* $port]} continue
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue

        # an unused output bit drives nothing
        if {[llength [get_pins -of_objects $net]] < 2 && [llength [get_ports -quiet -of_objects $net]] == 0} {
            puts $stream "$name\t$macro\t$port\t\t\t0.0"
            continue
        }
        report_net -digits 5 [get_full_name $net] > $out.net
        set text [read [set handle [open $out.net]]]
        close $handle
        if {![regexp {Total capacitance:\s+(?:[0-9.e]+-)?([0-9.e]+)} $text -> total]} {
            puts stderr "no capacitance read for [get_full_name $net]: $text"
            exit 1
        }
        puts $stream "$name\t$macro\t$port\t\t\t$total"
    }
}
close $stream
file delete $out.net
