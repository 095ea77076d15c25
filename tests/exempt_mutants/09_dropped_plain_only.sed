# rtl/csr_block.v,rtl/flood_detector.v: DROPPED counts only verdicts without the exempt bit
s/^    input  wire \[3:0\]  verdict_lane_mask,/&\n    input  wire        verdict_exempt,/
s/|verdict_lane_mask, verdict_examined/|verdict_lane_mask \& ~verdict_exempt, verdict_examined/
/u_csr_block (/,/);/s/^      \.verdict_lane_mask (verdict_lane_mask),/&\n      .verdict_exempt    (verdict_tag[15]),/
