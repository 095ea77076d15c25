# The exempt gate as (old drop OR tag) AND NOT tag, which gives X for an unknown tag when the old drop is 0.
s/verdict_drop <= |lane_mask & ~detect_only & ~delay_tag\[16\*DEPTH-1\];/verdict_drop <= (|lane_mask \& ~detect_only | delay_tag[16*DEPTH-1]) \& ~delay_tag[16*DEPTH-1];/
