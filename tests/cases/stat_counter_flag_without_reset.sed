/low_full <= 1'b0;/d
