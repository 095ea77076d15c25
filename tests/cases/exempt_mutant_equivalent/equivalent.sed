# rtl/verdict_merge.v: the exempt gate ANDed with 1, which changes no function
s/\& ~delay_tag\[16\*DEPTH-1\];/\& ~delay_tag[16*DEPTH-1] \& 1'b1;/
