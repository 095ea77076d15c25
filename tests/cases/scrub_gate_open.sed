s/^  assign full = scrub & (restart | |pass_left);/  assign full = scrub;/
