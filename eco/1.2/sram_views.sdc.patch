--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -34,8 +34,8 @@
 set_timing_derate -late 1.05 -cell_delay
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late 1.05 -net_delay
-set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
-set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
+# The SRAMs are derated by the cells' 5% alone, since their Liberty is now simulated at each
+# corner. The 10% that the typical-only view needed was removed in release 1.2.
 
 # slew limit
 # the sram address and mask pins are held to this design limit in place of their own 0.04 ns, which no cell meets
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -24,8 +24,8 @@
 set_timing_derate -late 1.05 -cell_delay
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late 1.05 -net_delay
-set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
-set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
+# The SRAMs are derated by the cells' 5% alone, since their Liberty is now simulated at each
+# corner. The 10% that the typical-only view needed was removed in release 1.2.
 
 # slew limit
 # the sram address and mask pins are held to this design limit in place of their own 0.04 ns, which no cell meets
