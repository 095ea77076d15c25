# lane_tile 103: every scrub slot is full, as if the pass never ended
s/^  assign full = scrub & (restart | |pass_left);/  assign full = scrub \& 1'b1;/
