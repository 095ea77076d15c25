/delay_packet <= {DEPTH{1'b0}};/d
