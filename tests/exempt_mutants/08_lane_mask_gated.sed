# rtl/verdict_merge.v: the exempt bit clears the lane mask too
s/verdict_lane_mask <= lane_mask;/verdict_lane_mask <= lane_mask \& {4{~delay_tag[16*DEPTH-1]}};/
