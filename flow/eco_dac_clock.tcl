# clock mux
# Every mux2 cell of the library delays its falling output more than its rising one, the
# mux2_8 by 0.30 ns at ss, and the tree of inverters behind it carries that gap to dac_clk_o.
# The mux2_4 parts the edges least at this load, for about 0.1 ns more insertion on the whole
# core_clk tree, and is narrower, so it stays on its site.
replace_cell u_core_clk_mux.u_cell sky130_fd_sc_hd__mux2_4
