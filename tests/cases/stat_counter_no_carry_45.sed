s/high <= high + 24'd1;/high <= {high[23:21], high[20:0] + 21'd1};/
