# rtl/verdict_merge.v: the gate takes the tag one stage early, from the packet behind
s/\& ~delay_tag\[16\*DEPTH-1\];/\& ~delay_tag[16*(DEPTH-1)-1];/
