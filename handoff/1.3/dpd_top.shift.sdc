# written by make handoff from constraints/shift.sdc with scripts/chip_sdc.tcl
# scan clock
# every clock mux selects scan_clk in this mode, so it is the only clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_propagated_clock [all_clocks]

# mode
# test_mode holds every clock mux on scan_clk and the reset synchronizers inactive
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {dac_data_o[*] dac_clk_o}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# slew limit
# the sram address and mask pins are held to this design limit in place of their own 0.04 ns, which no cell meets
set_max_transition 0.75 [current_design]

# every port against scan_clk, scan_en among the inputs
# scan_clk budgets count from its mean arrival at the registers, 6.597 ns at ss_100C_1v60 and 2.386 ns at ff_n40C_1v95.
# the reference register is the one nearest that mean at ss, +0.000 ns off it there and -0.015 ns at ff.
set_input_delay -clock scan_clk -reference_pin [get_pins {u_align.corr_im_q[0]$_DFFE_PP_/CLK}] -max 10.0 [get_ports {apb_clk apb_paddr[*] apb_penable apb_psel apb_pwdata[*] apb_pwrite apb_rst_n core_clk core_rst_n fb_clk_i fb_data_i[*] fb_rst_n modem_data_i[*] modem_valid_i scan_en scan_in[*]}]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_align.corr_im_q[0]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {apb_clk apb_paddr[*] apb_penable apb_psel apb_pwdata[*] apb_pwrite apb_rst_n core_clk core_rst_n fb_clk_i fb_data_i[*] fb_rst_n modem_data_i[*] modem_valid_i scan_en scan_in[*]}]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_align.corr_im_q[0]$_DFFE_PP_/CLK}] -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_align.corr_im_q[0]$_DFFE_PP_/CLK}] -min 0.0 [all_outputs]
