/\\u_bridge\.pready_q\$_DFF_PP0_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
