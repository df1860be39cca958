/timing_type : falling_edge ;/d
/related_pin : "clk0" ;/{N;/falling/d}
