include = "signoff/dpd.limits.toml"
design = "eco/design.json"
patience = 3

# folder of the SRAM views of each corner
[vars]
sram_lib = "sram/lib"

# the netlist of release 1.1, which the ECO of 1.2 only buffers
[files]
synth = "build/eco/synth/dpd_top.v"
def = "build/rel12/final/dpd_top.def"
gds = "build/rel12/final/dpd_top.gds"

# Release 1.2 changes the timing views and constraints, and buffers two read data nets of the
# weights SRAM by an ECO on the routed layout of release 1.1 (flow/eco_12_read.tcl).
[frozen]
start = "build/eco/final/dpd_top.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["met5", "via4"]
reason = "the ECO of release 1.2 adds two buffers on free sites and reroutes only the two nets that they split, so the cells, pins and clock trees of release 1.1 and its supply grid above met4 stay as they were"

# Bounds from the ECO's edits before it ran: a buf_4 at each of two SRAM output pins, which
# splits each pin's net in two, so two cells and four nets
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

[[mode]]
name = "func"
sdc = ["build/rel12/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rel12/src/constraints/shift.sdc"]

# run-time copies of the kit's abstracts with antenna gate areas on the inputs, and the Liberty
# of each corner
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/dpd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "$sram_lib/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$sram_lib/sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib", fast = "$sram_lib/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/dpd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "$sram_lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$sram_lib/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", fast = "$sram_lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }

# hand-off views
[[rebuilt]]
committed = "handoff/1.2/*.lef"
built = "build/rel12/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1.2/*.lib"
built = "build/rel12/handoff/*.lib"

[[rebuilt]]
committed = "handoff/1.2/*.sdc"
built = "build/rel12/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/1.2/timing_sheet.rst"
built = "build/rel12/handoff/timing_sheet.rst"

[[timing.macro_pin]]
name = ["u_capture.u_ubank*.u_macro/addr0*", "u_capture.u_ubank*.u_macro/wmask0*",
        "u_capture.u_ybank*.u_macro/addr0*", "u_capture.u_ybank*.u_macro/wmask0*",
        "u_weights.u_wsram.u_macro/addr0*", "u_weights.u_wsram.u_macro/wmask0*"]
reason = "the kit's typical view limits addr0 and wmask0 to a 0.04 ns slew, which no cell meets; the layout was repaired against a copy of that view without the limit, and the SDC holds these pins to its design limit whatever limit the views of each corner give"

[[timing.macro_pin]]
name = ["u_capture.u_ubank*.u_macro/addr1*", "u_capture.u_ybank*.u_macro/addr1*",
        "u_weights.u_wsram.u_macro/addr1*"]
reason = "port 1 of every SRAM is disabled and its address pins are tied to a constant, so their slew carries no timing; the kit's 0.04 ns limit, which no cell meets, gives way to the SDC's design limit here too"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain passes between clock trees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and chains are inserted after the floorplan"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes a transfer in its setup phase and raises PREADY only after the core side answers, which is always in the access phase, so PENABLE carries nothing it needs"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_regs.ack_q", "u_fifo.wr_gray_q", "u_regs.irq_core_q"]
reason = "the APB request and acknowledge of the four-phase handshake, the Gray-coded FIFO write pointer and the interrupt level, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr_q", "u_bridge.req_wdata_q", "u_bridge.req_write_q"]
reason = "address, write data and direction are held from the request until the acknowledge, and the core side loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata_q", "u_regs.ack_err_q"]
reason = "read data and error flag are held from the acknowledge until the request falls, and the bridge takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage_q"]
reason = "a FIFO word is read only when the synchronized write pointer shows it written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.sync1_q", "u_core_rst_sync.sync2_q", "u_fifo_wr_rst_sync.sync1_q", "u_fifo_wr_rst_sync.sync2_q", "u_sync_dac_clear.sync1_q"]
reason = "the core reset is asserted asynchronously and released through reset_sync in core_clk and in fb_clk_i, and synchronized on both edges for the DAC register's clear"

[[crossing]]
scheme = "reset"
from = ["fb_rst_n"]
to = ["u_fb_rst_sync.sync1_q", "u_fb_rst_sync.sync2_q"]
reason = "the feedback reset is asserted asynchronously and released through reset_sync in fb_clk_i"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_rst_sync.sync1_q", "u_apb_rst_sync.sync2_q"]
reason = "the APB reset is asserted asynchronously and released through reset_sync in apb_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.sync2_q", "u_fb_rst_sync.sync2_q"]
reason = "the core reset state reaches apb_clk and the feedback reset state reaches core_clk through sync_2ff, and neither clears a register of the other domain"

[power]
mode = "func"
corner = "tt_025C_1v80"
workload = "test=workload"
from_ns = "loop_start_ns"
to_ns = "loop_end_ns"

# every met5 strap is fed at both ends, because the chip's met5 straps meet the block's at its
# west and east edges and nothing above met5 can reach them in between
# feed points, generated by scripts/feed_points.py (make feed-points)
sources.VPWR = [
    ["met5", 10.92, 38.08], ["met5", 3098.22, 38.08],
    ["met5", 10.92, 65.28], ["met5", 3098.22, 65.28],
    ["met5", 10.92, 92.48], ["met5", 3098.22, 92.48],
    ["met5", 10.92, 119.68], ["met5", 3098.22, 119.68],
    ["met5", 10.92, 146.88], ["met5", 3098.22, 146.88],
    ["met5", 10.92, 174.08], ["met5", 3098.22, 174.08],
    ["met5", 10.92, 201.28], ["met5", 3098.22, 201.28],
    ["met5", 10.92, 228.48], ["met5", 3098.22, 228.48],
    ["met5", 10.92, 255.68], ["met5", 3098.22, 255.68],
    ["met5", 10.92, 282.88], ["met5", 3098.22, 282.88],
    ["met5", 10.92, 310.08], ["met5", 3098.22, 310.08],
    ["met5", 10.92, 337.28], ["met5", 3098.22, 337.28],
    ["met5", 10.92, 364.48], ["met5", 3098.22, 364.48],
    ["met5", 10.92, 391.68], ["met5", 3098.22, 391.68],
    ["met5", 10.92, 418.88], ["met5", 3098.22, 418.88],
    ["met5", 10.92, 446.08], ["met5", 3098.22, 446.08],
    ["met5", 10.92, 473.28], ["met5", 3098.22, 473.28],
    ["met5", 10.92, 500.48], ["met5", 3098.22, 500.48],
    ["met5", 10.92, 527.68], ["met5", 3098.22, 527.68],
    ["met5", 10.92, 554.88], ["met5", 3098.22, 554.88],
    ["met5", 10.92, 582.08], ["met5", 3098.22, 582.08],
    ["met5", 10.92, 609.28], ["met5", 3098.22, 609.28],
    ["met5", 10.92, 636.48], ["met5", 3098.22, 636.48],
    ["met5", 10.92, 663.68], ["met5", 3098.22, 663.68],
    ["met5", 10.92, 690.88], ["met5", 3098.22, 690.88],
    ["met5", 10.92, 718.08], ["met5", 3098.22, 718.08],
    ["met5", 10.92, 745.28], ["met5", 3098.22, 745.28],
    ["met5", 10.92, 772.48], ["met5", 3098.22, 772.48],
    ["met5", 10.92, 799.68], ["met5", 3098.22, 799.68],
    ["met5", 10.92, 826.88], ["met5", 3098.22, 826.88],
    ["met5", 10.92, 854.08], ["met5", 3098.22, 854.08],
    ["met5", 10.92, 881.28], ["met5", 3098.22, 881.28],
    ["met5", 10.92, 908.48], ["met5", 3098.22, 908.48],
    ["met5", 10.92, 935.68], ["met5", 3098.22, 935.68],
    ["met5", 10.92, 962.88], ["met5", 3098.22, 962.88],
    ["met5", 10.92, 990.08], ["met5", 3098.22, 990.08],
    ["met5", 10.92, 1017.28], ["met5", 3098.22, 1017.28],
    ["met5", 10.92, 1044.48], ["met5", 3098.22, 1044.48],
    ["met5", 10.92, 1071.68], ["met5", 3098.22, 1071.68],
    ["met5", 10.92, 1098.88], ["met5", 3098.22, 1098.88],
    ["met5", 10.92, 1126.08], ["met5", 3098.22, 1126.08],
    ["met5", 10.92, 1153.28], ["met5", 3098.22, 1153.28],
    ["met5", 10.92, 1180.48], ["met5", 3098.22, 1180.48],
    ["met5", 10.92, 1207.68], ["met5", 3098.22, 1207.68],
    ["met5", 10.92, 1234.88], ["met5", 3098.22, 1234.88],
    ["met5", 10.92, 1262.08], ["met5", 3098.22, 1262.08],
    ["met5", 10.92, 1289.28], ["met5", 3098.22, 1289.28],
    ["met5", 10.92, 1316.48], ["met5", 3098.22, 1316.48],
    ["met5", 10.92, 1343.68], ["met5", 3098.22, 1343.68],
    ["met5", 10.92, 1370.88], ["met5", 3098.22, 1370.88],
    ["met5", 10.92, 1398.08], ["met5", 3098.22, 1398.08],
    ["met5", 10.92, 1425.28], ["met5", 3098.22, 1425.28],
    ["met5", 10.92, 1452.48], ["met5", 3098.22, 1452.48],
    ["met5", 10.92, 1479.68], ["met5", 3098.22, 1479.68],
    ["met5", 10.92, 1506.88], ["met5", 3098.22, 1506.88],
    ["met5", 10.92, 1534.08], ["met5", 3098.22, 1534.08],
    ["met5", 10.92, 1561.28], ["met5", 3098.22, 1561.28],
    ["met5", 10.92, 1588.48], ["met5", 3098.22, 1588.48],
    ["met5", 10.92, 1615.68], ["met5", 3098.22, 1615.68],
    ["met5", 10.92, 1642.88], ["met5", 3098.22, 1642.88],
    ["met5", 10.92, 1670.08], ["met5", 3098.22, 1670.08],
    ["met5", 10.92, 1697.28], ["met5", 3098.22, 1697.28],
    ["met5", 10.92, 1724.48], ["met5", 3098.22, 1724.48],
    ["met5", 10.92, 1751.68], ["met5", 3098.22, 1751.68],
    ["met5", 10.92, 1778.88], ["met5", 3098.22, 1778.88],
    ["met5", 10.92, 1806.08], ["met5", 3098.22, 1806.08],
    ["met5", 10.92, 1833.28], ["met5", 3098.22, 1833.28],
    ["met5", 10.92, 1860.48], ["met5", 3098.22, 1860.48],
    ["met5", 10.92, 1887.68], ["met5", 3098.22, 1887.68],
    ["met5", 10.92, 1914.88], ["met5", 3098.22, 1914.88],
    ["met5", 10.92, 1942.08], ["met5", 3098.22, 1942.08],
    ["met5", 10.92, 1969.28], ["met5", 3098.22, 1969.28],
    ["met5", 10.92, 1996.48], ["met5", 3098.22, 1996.48],
    ["met5", 10.92, 2023.68], ["met5", 3098.22, 2023.68],
    ["met5", 10.92, 2050.88], ["met5", 3098.22, 2050.88]
]
sources.VGND = [
    ["met5", 10.92, 24.48], ["met5", 3098.22, 24.48],
    ["met5", 10.92, 51.68], ["met5", 3098.22, 51.68],
    ["met5", 10.92, 78.88], ["met5", 3098.22, 78.88],
    ["met5", 10.92, 106.08], ["met5", 3098.22, 106.08],
    ["met5", 10.92, 133.28], ["met5", 3098.22, 133.28],
    ["met5", 10.92, 160.48], ["met5", 3098.22, 160.48],
    ["met5", 10.92, 187.68], ["met5", 3098.22, 187.68],
    ["met5", 10.92, 214.88], ["met5", 3098.22, 214.88],
    ["met5", 10.92, 242.08], ["met5", 3098.22, 242.08],
    ["met5", 10.92, 269.28], ["met5", 3098.22, 269.28],
    ["met5", 10.92, 296.48], ["met5", 3098.22, 296.48],
    ["met5", 10.92, 323.68], ["met5", 3098.22, 323.68],
    ["met5", 10.92, 350.88], ["met5", 3098.22, 350.88],
    ["met5", 10.92, 378.08], ["met5", 3098.22, 378.08],
    ["met5", 10.92, 405.28], ["met5", 3098.22, 405.28],
    ["met5", 10.92, 432.48], ["met5", 3098.22, 432.48],
    ["met5", 10.92, 459.68], ["met5", 3098.22, 459.68],
    ["met5", 10.92, 486.88], ["met5", 3098.22, 486.88],
    ["met5", 10.92, 514.08], ["met5", 3098.22, 514.08],
    ["met5", 10.92, 541.28], ["met5", 3098.22, 541.28],
    ["met5", 10.92, 568.48], ["met5", 3098.22, 568.48],
    ["met5", 10.92, 595.68], ["met5", 3098.22, 595.68],
    ["met5", 10.92, 622.88], ["met5", 3098.22, 622.88],
    ["met5", 10.92, 650.08], ["met5", 3098.22, 650.08],
    ["met5", 10.92, 677.28], ["met5", 3098.22, 677.28],
    ["met5", 10.92, 704.48], ["met5", 3098.22, 704.48],
    ["met5", 10.92, 731.68], ["met5", 3098.22, 731.68],
    ["met5", 10.92, 758.88], ["met5", 3098.22, 758.88],
    ["met5", 10.92, 786.08], ["met5", 3098.22, 786.08],
    ["met5", 10.92, 813.28], ["met5", 3098.22, 813.28],
    ["met5", 10.92, 840.48], ["met5", 3098.22, 840.48],
    ["met5", 10.92, 867.68], ["met5", 3098.22, 867.68],
    ["met5", 10.92, 894.88], ["met5", 3098.22, 894.88],
    ["met5", 10.92, 922.08], ["met5", 3098.22, 922.08],
    ["met5", 10.92, 949.28], ["met5", 3098.22, 949.28],
    ["met5", 10.92, 976.48], ["met5", 3098.22, 976.48],
    ["met5", 10.92, 1003.68], ["met5", 3098.22, 1003.68],
    ["met5", 10.92, 1030.88], ["met5", 3098.22, 1030.88],
    ["met5", 10.92, 1058.08], ["met5", 3098.22, 1058.08],
    ["met5", 10.92, 1085.28], ["met5", 3098.22, 1085.28],
    ["met5", 10.92, 1112.48], ["met5", 3098.22, 1112.48],
    ["met5", 10.92, 1139.68], ["met5", 3098.22, 1139.68],
    ["met5", 10.92, 1166.88], ["met5", 3098.22, 1166.88],
    ["met5", 10.92, 1194.08], ["met5", 3098.22, 1194.08],
    ["met5", 10.92, 1221.28], ["met5", 3098.22, 1221.28],
    ["met5", 10.92, 1248.48], ["met5", 3098.22, 1248.48],
    ["met5", 10.92, 1275.68], ["met5", 3098.22, 1275.68],
    ["met5", 10.92, 1302.88], ["met5", 3098.22, 1302.88],
    ["met5", 10.92, 1330.08], ["met5", 3098.22, 1330.08],
    ["met5", 10.92, 1357.28], ["met5", 3098.22, 1357.28],
    ["met5", 10.92, 1384.48], ["met5", 3098.22, 1384.48],
    ["met5", 10.92, 1411.68], ["met5", 3098.22, 1411.68],
    ["met5", 10.92, 1438.88], ["met5", 3098.22, 1438.88],
    ["met5", 10.92, 1466.08], ["met5", 3098.22, 1466.08],
    ["met5", 10.92, 1493.28], ["met5", 3098.22, 1493.28],
    ["met5", 10.92, 1520.48], ["met5", 3098.22, 1520.48],
    ["met5", 10.92, 1547.68], ["met5", 3098.22, 1547.68],
    ["met5", 10.92, 1574.88], ["met5", 3098.22, 1574.88],
    ["met5", 10.92, 1602.08], ["met5", 3098.22, 1602.08],
    ["met5", 10.92, 1629.28], ["met5", 3098.22, 1629.28],
    ["met5", 10.92, 1656.48], ["met5", 3098.22, 1656.48],
    ["met5", 10.92, 1683.68], ["met5", 3098.22, 1683.68],
    ["met5", 10.92, 1710.88], ["met5", 3098.22, 1710.88],
    ["met5", 10.92, 1738.08], ["met5", 3098.22, 1738.08],
    ["met5", 10.92, 1765.28], ["met5", 3098.22, 1765.28],
    ["met5", 10.92, 1792.48], ["met5", 3098.22, 1792.48],
    ["met5", 10.92, 1819.68], ["met5", 3098.22, 1819.68],
    ["met5", 10.92, 1846.88], ["met5", 3098.22, 1846.88],
    ["met5", 10.92, 1874.08], ["met5", 3098.22, 1874.08],
    ["met5", 10.92, 1901.28], ["met5", 3098.22, 1901.28],
    ["met5", 10.92, 1928.48], ["met5", 3098.22, 1928.48],
    ["met5", 10.92, 1955.68], ["met5", 3098.22, 1955.68],
    ["met5", 10.92, 1982.88], ["met5", 3098.22, 1982.88],
    ["met5", 10.92, 2010.08], ["met5", 3098.22, 2010.08],
    ["met5", 10.92, 2037.28], ["met5", 3098.22, 2037.28],
    ["met5", 10.92, 2064.48], ["met5", 3098.22, 2064.48]
]
# end of the generated feed points
