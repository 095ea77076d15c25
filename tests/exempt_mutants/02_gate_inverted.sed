# rtl/verdict_merge.v: only exempt packets drop
s/\& ~delay_tag\[16\*DEPTH-1\];/\& delay_tag[16*DEPTH-1];/
