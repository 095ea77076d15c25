# rtl/verdict_merge.v: the mode gate inverted
s/verdict_drop <= |lane_mask \& ~detect_only;/verdict_drop <= |lane_mask \& detect_only;/
