# rtl/verdict_merge.v: the gate takes the tag of the previous verdict
s/\& ~delay_tag\[16\*DEPTH-1\];/\& ~verdict_tag[15];/
