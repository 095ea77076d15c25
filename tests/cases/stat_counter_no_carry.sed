s/high <= high + 24'd1;/high <= {high[23:8], high[7:0] + 8'd1};/
