# rtl/verdict_merge.v: the exempt bit toggles the mode, so exempt packets drop in detect-only mode
s/\& ~detect_only \& ~delay_tag\[16\*DEPTH-1\];/\& ~(detect_only ^ delay_tag[16*DEPTH-1]);/
