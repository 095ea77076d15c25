# rtl/verdict_merge.v: the mode gate inverted
s/verdict_drop <= |lane_mask \& ~detect_only \& ~delay_tag\[16\*DEPTH-1\];/verdict_drop <= |lane_mask \& detect_only \& ~delay_tag\[16\*DEPTH-1\];/
