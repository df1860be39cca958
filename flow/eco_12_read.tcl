# Read data of the weights SRAM, bits 6 and 2
# Timed with the SRAM views of each corner, u_weights.u_wsram.u_macro/dout0[6] to read_data_q[6]
# missed setup by 0.380 ns at ss in mode func, and dout0[2] to read_data_q[2] met it by 0.012 ns
# (run record SRAM path classes 1.2); every other read path of the nine macros had 0.16 ns or
# more. The read registers stand about 540 um below the macro. The repair of release 1.0, which
# timed the kit's typical view, put an inverter beside each pin to drive that wire: a clkinv_8
# (20.4 fF) on dout0[6] and a clkinv_4 (10.3 fF) on dout0[2]. At ss dout0[6] then takes 3.69 ns
# from the falling edge with a 1.97 ns slew, and the clkinv_8 0.83 ns more on that slew; dout0[5],
# with a clkinv_2 (5.2 fF), takes 2.97 ns. A buf_4 (2.4 fF) at each pin takes the inverter's
# load off the SRAM's output and gives the inverter a sharp edge.
set macro [[ord::get_db_block] findInst u_weights.u_wsram.u_macro]
set below [expr {[[$macro getBBox] yMin] / 1000.0 - 4.0}]
foreach bit {6 2} {
    set pin [$macro findITerm "dout0\[$bit\]"]
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        error "no place for u_weights.u_wsram.u_macro/dout0\[$bit\]"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$pin getNet] getName] \
        -location [list [expr {$x / 1000.0}] $below] -buffer_name eco12_read$bit -net_name eco12_read$bit
}
