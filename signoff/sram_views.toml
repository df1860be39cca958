include = "signoff/sram_views.limits.toml"
patience = 8

[vars]
views = "sram/lib"
# the reduced netlist that made the views, with the kit's device model cards written once and
# plain MOSFET cards, so that ngspice parses it in seconds (make sram-flat)
netlist = "build/sram/flat/{corner}/{cell}.sp"
verilog = "build/sram/verilog/{cell}.v"

[[corner]]
name = "ss_100C_1v60"
lib = ["$views/*_ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
lib = ["$views/*_tt_025C_1v80.lib"]

[[corner]]
name = "ff_n40C_1v95"
lib = ["$views/*_ff_n40C_1v95.lib"]

# the kit's verilog models with mem declared ahead of its first use (make sram-verilog)
[library]
cells = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
verilog = "$verilog"
netlist = "$netlist"

[[rebuilt]]
committed = "sram/lib/*.lib"
built = "build/sram/lib/*.lib"
