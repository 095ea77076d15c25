/^    - clk ( PIN clk )/ s/( PIN clk )/( PIN clk ) ( spare_0_flop0 CLK )/
