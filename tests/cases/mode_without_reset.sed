/ eco_mode_next (/,/;/s/\.A([^)]*)/.A(1'b0)/
