/\\u_bridge\.pready_q\$_DFF_PP0_ /{
:instance
/;/!{
N
b instance
}
s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
s/^\(.*\)\.D(\([^)]*\))\(.*\)\.Q(\([^)]*\))\(.*\)$/ wire reset_x_hold_d;\n sky130_fd_sc_hd__mux2_1 reset_x_hold (.A0(\4), .A1(\2), .S(apb_rst_n), .X(reset_x_hold_d));\n\1.D(reset_x_hold_d)\3.Q(\4)\5/
}
