# rtl/verdict_merge.v: the mode no longer gates verdict_drop
s/verdict_drop <= |lane_mask \& ~detect_only;/verdict_drop <= |lane_mask;/
