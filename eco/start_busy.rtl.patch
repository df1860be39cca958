diff --git a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
index 2082bf7..b27a0f3 100644
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -336,7 +336,7 @@ module dpd_regs #(
       lag_offset_q <= '0;
       mu_shift_q   <= 5'd9;
     end else begin
-      start_q      <= register_write && index == CTRL && cmd_wdata_q[0];
+      start_q      <= register_write && index == CTRL && cmd_wdata_q[0] && !busy;
       step_write_q <= register_write && index == POWER_STEP;
       if (register_write && index == CTRL) begin
         loop_q   <= cmd_wdata_q[1];
