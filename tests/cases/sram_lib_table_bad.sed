/cell_rise (read_table)/,/}/ s/values ("\([^"]*\)"/values ("\1, 0.5"/
