diff --git a/constraints/func.sdc b/constraints/func.sdc
index c7c603c..6e48189 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -53,13 +53,13 @@ set_output_delay -clock dac_clk_o -max 7.2 [get_ports {dac_data_o[*]}]
 set_output_delay -clock dac_clk_o -min -0.6 [get_ports {dac_data_o[*]}]
 
 # forwarded clock
-# dac_clk_o leaves as a clock, so each of its edges is held to the core_clk insertion budget of
-# 3.5 ns after the same edge at core_clk
+# The DAC samples on the rising edge alone, so only that edge of dac_clk_o is held to the core_clk
+# insertion budget of 3.5 ns. The falling edge is held instead by a high and a low time of at least
+# 5.0 ns (45% of the period) at the pin, the duty cycle that the DAC port is given.
 set forwarded_budget [expr {$core_period - 0.35 - 3.5}]
 set_output_delay -clock core_clk -rise -max $forwarded_budget [get_ports dac_clk_o]
 set_output_delay -clock core_clk -rise -min 0.0 [get_ports dac_clk_o]
-set_output_delay -clock core_clk -clock_fall -fall -max $forwarded_budget -add_delay [get_ports dac_clk_o]
-set_output_delay -clock core_clk -clock_fall -fall -min 0.0 -add_delay [get_ports dac_clk_o]
+set_min_pulse_width 5.0 [get_clocks dac_clk_o]
 
 # feedback port, against fb_clk_i at its pin
 set_input_delay -clock fb_clk_i -max 5.5 [get_ports {fb_data_i[*]}]
