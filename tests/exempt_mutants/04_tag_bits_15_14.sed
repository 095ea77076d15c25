# rtl/verdict_merge.v: tag bit 14 exempts as well as bit 15
s/\& ~delay_tag\[16\*DEPTH-1\];/\& ~|delay_tag[16*DEPTH-1 -: 2];/
