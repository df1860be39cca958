kind = "block"
kit = "sky130hd"
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 11.111

[[timing.clock]]
name = ["core_clk", "dac_clk_o", "fb_clk_i"]
modes = ["func"]
period_ns = 11.111

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 25.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["dac_data_o*"]
modes = ["func"]
output_ns = [-0.6, 7.2]
against = "pin"
load_ff = 25

[[timing.port]]
name = ["dac_clk_o"]
load_ff = 25

[[timing.port]]
name = ["fb_data_i*"]
modes = ["func"]
input_ns = [1.2, 5.5]
against = "pin"

[[timing.port]]
name = ["modem_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_max_dpd_latency_cycles"
max = 11

[[goal]]
figure = "bench_dpd_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_lms_cycles_per_sample"
max = 10

[[goal]]
figure = "macro_area_um2"
min = 2467000

# outline at RTL freeze: 3,109.14 x 2,080.80 um, 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6469000
max = 6470000
