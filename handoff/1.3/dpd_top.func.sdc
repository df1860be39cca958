# written by make handoff from constraints/func.sdc with scripts/chip_sdc.tcl
# core clock and the forwarded dac clock
create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_generated_clock -name dac_clk_o -source [get_ports core_clk] -divide_by 1 [get_ports dac_clk_o]

# feedback clock
create_clock -name fb_clk_i -period 11.111 [get_ports fb_clk_i]

# apb clock
create_clock -name apb_clk -period 25.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_propagated_clock [all_clocks]

# mode
# functional mode holds every clock mux on its functional input
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan flops and clock gates out of shift
set_case_analysis 0 [get_ports scan_en]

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

# modem port
# core_clk budgets count from its mean arrival at the registers, 2.919 ns at ss_100C_1v60 and 1.079 ns at ff_n40C_1v95.
# the reference register is the one nearest that mean at ss, +0.000 ns off it there and -0.014 ns at ff.
set_input_delay -clock core_clk -reference_pin [get_pins {u_lms.combine_ir_q[7]$_DFF_P_/CLK}] -max 5.0 [get_ports {modem_data_i[*] modem_valid_i}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_lms.combine_ir_q[7]$_DFF_P_/CLK}] -min 0.0 [get_ports {modem_data_i[*] modem_valid_i}]

# dac port, against the forwarded clock at its pin
set_output_delay -clock dac_clk_o -max 7.2 [get_ports {dac_data_o[*]}]
set_output_delay -clock dac_clk_o -min -0.6 [get_ports {dac_data_o[*]}]

# forwarded clock
# The DAC samples on the rising edge alone, so only that edge of dac_clk_o is held to the core_clk
# insertion budget of 3.5 ns. The falling edge is held instead by a high and a low time of at least
# 5.0 ns (45% of the period) at the pin. This bound is the block's own: neither the requirements
# nor the specification give the DAC clock input a duty cycle, so the chip must confirm it against
# the DAC's minimum high and low times.
set_output_delay -clock core_clk -rise -max 7.261 [get_ports dac_clk_o]
set_output_delay -clock core_clk -rise -min 0.0 [get_ports dac_clk_o]
set_min_pulse_width 5.0 [get_clocks dac_clk_o]

# feedback port, against fb_clk_i at its pin
set_input_delay -clock fb_clk_i -max 5.5 [get_ports {fb_data_i[*]}]
set_input_delay -clock fb_clk_i -min 1.2 [get_ports {fb_data_i[*]}]

# apb port
# apb_clk budgets count from its mean arrival at the registers, 1.517 ns at ss_100C_1v60 and 0.566 ns at ff_n40C_1v95.
# the reference register is the one nearest that mean at ss, +0.000 ns off it there and +0.001 ns at ff.
set_input_delay -clock apb_clk -reference_pin [get_pins {u_bridge.req_addr_q[10]$_DFFE_PP_/CLK}] -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay -clock apb_clk -reference_pin [get_pins {u_bridge.req_addr_q[10]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay -clock apb_clk -reference_pin [get_pins {u_bridge.req_addr_q[10]$_DFFE_PP_/CLK}] -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay -clock apb_clk -reference_pin [get_pins {u_bridge.req_addr_q[10]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# test port, idle in this mode
set_input_delay -clock core_clk -reference_pin [get_pins {u_lms.combine_ir_q[7]$_DFF_P_/CLK}] -max 2.77775 [get_ports {scan_clk scan_in[*]}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_lms.combine_ir_q[7]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_clk scan_in[*]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_lms.combine_ir_q[7]$_DFF_P_/CLK}] -max 2.77775 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_lms.combine_ir_q[7]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[*]}]

# resets
# the resets are asserted asynchronously and released through reset_sync, so only a one-period bound applies
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {core_rst_n fb_rst_n apb_rst_n}]
# no hold relation exists between an asynchronous reset input and any clock
set_false_path -hold -from [get_ports {core_rst_n fb_rst_n apb_rst_n}]

# feedback to core crossing
# the gray write pointer passes sync_2ff and the fifo words are read only after it, so one core period bounds the skew
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks fb_clk_i] -to [get_clocks core_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks fb_clk_i] -to [get_clocks core_clk]

# apb to core crossing
# request, address and write data are held from request to acknowledge, which passes sync_2ff
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core to apb crossing
# acknowledge, interrupt and reset state pass sync_2ff, and read data is held until the request falls
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# core to feedback crossing
# only scan passes here, from the last core_clk flop of a chain through its lockup latch into the feedback flops
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk_i]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk_i]

# feedback to apb crossing
# only scan passes here, from the last feedback flop of a chain through its lockup latch into the apb flops
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks fb_clk_i] -to [get_clocks apb_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks fb_clk_i] -to [get_clocks apb_clk]
