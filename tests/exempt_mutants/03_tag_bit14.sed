# rtl/verdict_merge.v: tag bit 14 exempts instead of bit 15
s/\& ~delay_tag\[16\*DEPTH-1\];/\& ~delay_tag[16*DEPTH-2];/
