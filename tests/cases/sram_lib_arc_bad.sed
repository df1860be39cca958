s/related_pin : "clk0" ;/related_pin : "clk1" ;/
