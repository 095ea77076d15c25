s/end else if (increment \&\& low_full) begin/end else if (increment) begin/
