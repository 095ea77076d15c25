# rtl/verdict_merge.v: the mode reaches the drop gate one cycle late, so the C+2 verdict keeps the old mode
s/verdict_drop <= |lane_mask \& ~detect_only \& ~delay_tag\[16\*DEPTH-1\];/verdict_drop <= |lane_mask \& ~detect_late \& ~delay_tag\[16\*DEPTH-1\];/
/^  localparam DEPTH = 7;/a\  reg detect_late;\n  always @(posedge clk) detect_late <= detect_only;
